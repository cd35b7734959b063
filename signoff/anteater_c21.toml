include = ["signoff/anteater_c21.limits.toml", "signoff/anteater_block.toml", "signoff/anteater_c_feed.toml"]
design = "design.json"

# Release 2.1: stepping C laid out again with spare cells, release 2.0's RTL, outline,
# pins and grid. The duty run's power is judged with -D workload=duty.
[vars]
results = "build/anteater_c21"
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

# The floorplan and grid stage is built by release 2.0's scripts from the same netlist,
# and make frame-c21 holds its DEF to release 2.0's byte for byte.
[frozen]
start = "$results/pdn.def"
keep = ["pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
reason = "The chip has taken release 2.0's outline, pins and feed points, so release 2.1 places its spare cells inside them. TopMetal1 and TopVia1 carry only the grid."
