include = ["signoff/anteater_c22.limits.toml", "signoff/anteater_block.toml", "signoff/anteater_c_feed.toml"]
design = "eco/design_2.2.json"

# Release 2.2: release 2.1 changed in the metal and via layers alone, with two spare
# gates. The proofs take release 2.2's RTL and its synthesis. The duty run's power is
# judged with -D workload=duty.
[vars]
results = "build/anteater_c22"
start = "build/anteater_c21"
workload = "workload"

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
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_b.sdc"]

[power]
workload = "test=$workload"

[frozen]
start = "$start/final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
reason = "A metal revision: the cells, fill, clock tree, pins and outline of release 2.1 stay, and only wires and vias below TopMetal1 may change. TopMetal1 and TopVia1 carry only the grid."
