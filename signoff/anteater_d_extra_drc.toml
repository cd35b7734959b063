# Release 3.0's GDS against the kit's extra rules, which the full run leaves out at
# this size. Run with --only drc.
include = ["signoff/anteater_d.limits.toml", "signoff/anteater_block.toml", "signoff/anteater_c_feed.toml"]
design = "eco/design_3.5.json"

[vars]
results = "build/anteater_d"

[files]
synth = "$results/synth/synth.v"
def = "$results/final.def"
gds = "$results/final.gds"

[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["constraints/func_d.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_d.sdc"]
