include = ["signoff/rsmp.limits.toml", "signoff/power/lp_level.toml"]

# Tone on three channels in turn, edges 318 to 9338 of the tone run: the rotation to edge 9318 and
# the first 20 edges of the drain
[power]
workload = "test=tone"
from_ns = 288
to_ns = 8443
