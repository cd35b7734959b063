include = ["signoff/anteater_b.limits.toml", "signoff/anteater_block.toml", "signoff/anteater_feed.toml"]
design = "eco/design_1.0.json"

# Stepping B is the timing ECO on stepping A's routed database, built into its own folder.
[vars]
results = "build/anteater_b"
start = "build/anteater"

[files]
synth = "$start/synth/synth.v"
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

[frozen]
start = "$start/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
reason = "The ECO may size and buffer, and move at most 2% of the instances; the clock tree, macros, pins, outline and power grid stay as stepping A has them. TopMetal1 and TopVia1 carry only the grid."

# At most 2% of stepping A's 55,716 placed instances may move.
[[goal]]
figure = "cells_moved"
max = 1114
