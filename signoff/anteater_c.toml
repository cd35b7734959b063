include = ["signoff/anteater_c.limits.toml", "signoff/anteater_block.toml", "signoff/anteater_c_feed.toml"]
design = "design.json"

# Stepping C, release 2.0: the main line's RTL with clock gates, laid out in its own
# folder with stepping B's constraints. The duty run's power is judged with -D workload=duty.
[vars]
results = "build/anteater_c"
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
