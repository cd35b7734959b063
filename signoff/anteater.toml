include = ["signoff/anteater.limits.toml", "signoff/anteater_block.toml", "signoff/anteater_feed.toml"]
design = "eco/design_1.0.json"

# A layout built into another folder is judged with -D results=FOLDER.
[vars]
results = "build/anteater"

[files]
synth = "$results/synth/synth.v"
def = "$results/final.def"
gds = "$results/final.gds"

# The kit's extra rules run on one core and add over an hour at this size; a release
# run leaves them out above 10,000 cells too.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

