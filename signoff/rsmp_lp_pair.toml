include = "signoff/rsmp_lp_pair.limits.toml"
design = "lp/rsmp_lp_pair.json"

[files]
synth = "build/rsmp_lp_pair/synth/rsmp_pair.v"
def = "build/rsmp_lp_pair/layout/rsmp_pair.def"
gds = "build/rsmp_lp_pair/layout/rsmp_pair.gds"

[[mode]]
name = "func"
sdc = ["constraints/pair/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pair/shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["copy0_srst_n", "copy1_srst_n"]
modes = ["func"]
reason = "each copy's srst_n is asynchronous at its pin and reaches only that copy's two-flop synchronizer u_srst_sync"

# The low-power mask set of the block, from its hand-off
[[macro]]
name = "rsmp"
lef = "build/rsmp_lp/handoff/rsmp.lef"
gds = "build/rsmp_lp/handoff/rsmp.gds"
lib = { slow = "build/rsmp_lp/handoff/rsmp_SS.lib", typical = "build/rsmp_lp/handoff/rsmp_TT.lib", fast = "build/rsmp_lp/handoff/rsmp_FF.lib" }
report = "build/signoff/rsmp_lp/report.json"

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["macros/fakeregfile_32x46.sv"]
