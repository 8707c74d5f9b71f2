include = ["signoff/rsmp.limits.toml", "signoff/power/lp_level.toml"]

# One slot in four on random channels, edges 1244 to 3244 of the schedules run
[power]
workload = "test=schedules"
from_ns = 1125
to_ns = 2932
