include = ["signoff/rsmp.limits.toml", "signoff/power/lp_level.toml"]

# Throughput window of the sustained workload, edges 1344 to 9344, as in the locked limits of rsmp_lp
[power]
workload = "test=workload"
from_ns = 1216
to_ns = 8448
