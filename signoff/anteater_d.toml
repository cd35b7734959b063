include = ["signoff/anteater_d.limits.toml", "signoff/anteater_block.toml", "signoff/anteater_c_feed.toml"]
design = "eco/design_3.5.json"

# Release 3.0: stepping D, clk_core at 148.5 MHz in stepping C's outline, with spare
# flops on every clock. The duty run's power is judged with -D workload=duty.
[vars]
results = "build/anteater_d"
start = "build/anteater_c22"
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
sdc = ["constraints/func_d.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_d.sdc"]

[power]
workload = "test=$workload"

[frozen]
start = "$start/final.def"
keep = ["pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
reason = "The chip takes stepping D in place of stepping C, so the outline, the pins and their order, and the grid's feed points of release 2.2 stay. TopMetal1 and TopVia1 carry only the grid."
