include = ["signoff/anteater_a13.toml"]

# Release 1.3's stepping A with the power check on the duty run (1080p60's fill, 56% idle
# cycles) in place of the workload run. Only the power check runs on it.
[power]
workload = "test=duty"
