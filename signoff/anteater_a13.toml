include = ["signoff/anteater_a13.limits.toml", "signoff/anteater_block.toml", "signoff/anteater_feed.toml"]
design = "eco/design_1.3.json"

# Release 1.3 of stepping A is a functional ECO on stepping A's routed database at 1.2.
# Its RTL, testbench and model are the copy that make builds from the patches in eco/.
[vars]
results = "build/anteater_a13"
start = "build/anteater_a12"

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
except = [
  "u_frame_ctrl.older_enable_q[0]$_DFFE_PP_", "u_frame_ctrl.older_enable_q[1]$_DFFE_PP_",
  "u_frame_ctrl.sweep_tag_q[0]$_DFFE_PP_", "u_frame_ctrl.sweep_tag_q[1]$_DFFE_PP_", "u_frame_ctrl.sweep_tag_q[2]$_DFFE_PP_",
  "u_frame_ctrl.token_tag_q[0]$_DFFE_PP_", "u_frame_ctrl.token_tag_q[1]$_DFFE_PP_", "u_frame_ctrl.token_tag_q[2]$_DFFE_PP_",
  "u_frame_ctrl.unpaired_q[0]$_DFF_P_", "u_frame_ctrl.unpaired_q[1]$_DFF_P_", "u_frame_ctrl.waiting_q$_DFF_P_",
]
reason = "The ECO changes the frame controller's late-sweep count, adds the eleven registers that pair delayed frames with look-ahead frames, and repairs only the nets it touches. Each new register is a sink on an existing clk_core leaf, which is the clock tree's only change; the tree's cells and places and the other sinks stay. Macros, pins, outline and power grid stay as release 1.2 has them. TopMetal1 and TopVia1 carry only the grid."

# At most 0.5% of stepping A 1.2's 55,425 placed instances may move.
[[goal]]
figure = "cells_moved"
max = 277
