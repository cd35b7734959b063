include = ["signoff/anteater.limits.toml", "signoff/anteater_block.toml", "signoff/anteater_feed.toml"]
design = "design.json"

# A layout built into another folder is judged with -D results=FOLDER.
[vars]
results = "build/anteater"

[files]
synth = "$results/synth/synth.v"
def = "$results/final.def"
gds = "$results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

