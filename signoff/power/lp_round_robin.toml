include = ["signoff/rsmp.limits.toml", "signoff/power/lp_level.toml"]

# Round robin of 32 channels, a slot every cycle, edges 3244 to 4744 of the schedules run
[power]
workload = "test=schedules"
from_ns = 2933
to_ns = 4289
