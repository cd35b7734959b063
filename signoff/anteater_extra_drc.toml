# Stepping A's GDS against the kit's extra rules, which the full run leaves out at
# this size. Run with --only drc.
include = ["signoff/anteater.limits.toml", "signoff/anteater_block.toml"]
design = "eco/design_1.0.json"

[vars]
results = "build/anteater"

[files]
synth = "$results/synth/synth.v"
def = "$results/final.def"
gds = "$results/final.gds"

[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
