# Release 2.1's GDS against the kit's extra rules, which the full run leaves out at
# this size. Run with --only drc.
include = ["signoff/anteater_c21.limits.toml", "signoff/anteater_block.toml", "signoff/anteater_c_feed.toml"]
design = "design.json"

[vars]
results = "build/anteater_c21"

[files]
synth = "$results/synth/synth.v"
def = "$results/final.def"
gds = "$results/final.gds"

[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_b.sdc"]
