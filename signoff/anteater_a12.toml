include = ["signoff/anteater_a12.limits.toml", "signoff/anteater_block.toml", "signoff/anteater_feed.toml"]
design = "eco/design_1.2.json"

# Release 1.2 of stepping A is a functional ECO on stepping A's routed database at 1.1.
# Its RTL, testbench and model are the copy that make builds from the patches in eco/.
[vars]
results = "build/anteater_a12"
start = "build/anteater_a11"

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
except = ["u_frame_ctrl.closed_early_q$_DFFE_PP_"]
reason = "The ECO changes the frame controller's sweep start and late-sweep count and repairs only the nets it touches. Its one new register is a sink on an existing clk_core leaf, which is the clock tree's only change; the tree's cells and places and the other sinks stay. Macros, pins, outline and power grid stay as release 1.1 has them. TopMetal1 and TopVia1 carry only the grid."

# At most 0.5% of stepping A 1.1's 55,330 placed instances may move.
[[goal]]
figure = "cells_moved"
max = 276
