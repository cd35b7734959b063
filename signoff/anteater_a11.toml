include = ["signoff/anteater_a11.limits.toml", "signoff/anteater_block.toml", "signoff/anteater_feed.toml"]
design = "eco/design_1.1.json"

# Release 1.1 of stepping A is a functional ECO on release 1.0's routed database. Its
# RTL and testbench are the copy that make builds from eco/release_1.1.patch.
[vars]
results = "build/anteater_a11"
start = "build/anteater"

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

[frozen]
start = "$start/final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
reason = "The ECO changes the first cell's corner registers of the interpolator and repairs only the nets it touches. It adds no register, so the clock tree keeps its cells, places and sinks; macros, pins, outline and power grid stay as release 1.0 has them. TopMetal1 and TopVia1 carry only the grid."

# At most 0.5% of release 1.0's 55,062 placed instances may move.
[[goal]]
figure = "cells_moved"
max = 275
