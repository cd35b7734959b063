include = ["signoff/anteater_d.limits.toml", "signoff/anteater_block.toml", "signoff/anteater_c_feed.toml"]
design = "eco/design_3.5.json"

# A trial metal revision of release 3.0 that reads 0x464C_4401, judged by the frozen
# check alone (--only frozen). It is not a release.
[vars]
results = "build/anteater_d_rev1"
start = "build/anteater_d"

[files]
synth = "$start/synth/synth.v"
def = "$results/final.def"
gds = "$results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_d.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_d.sdc"]

[frozen]
start = "$start/final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
reason = "A metal revision: the cells, fill, clock tree, pins and outline of release 3.0 stay, and only wires and vias below TopMetal1 may change. TopMetal1 and TopVia1 carry only the grid."
