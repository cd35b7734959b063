# Release 2.2's GDS against the kit's extra rules, which the full run leaves out at
# this size. Run with --only drc.
include = ["signoff/anteater_c22.limits.toml", "signoff/anteater_block.toml", "signoff/anteater_c_feed.toml"]
design = "eco/design_2.2.json"

[vars]
results = "build/anteater_c22"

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
