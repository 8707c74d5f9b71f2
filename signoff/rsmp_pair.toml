include = "signoff/rsmp_pair.limits.toml"
design = "pair/rsmp_pair.json"

# The pair adds no cell of its own to the two copies
cells = 0

[files]
synth = "build/rsmp_pair/synth/rsmp_pair.v"
def = "build/rsmp_pair/layout/rsmp_pair.def"
gds = "build/rsmp_pair/layout/rsmp_pair.gds"

# The copies' clocks and port budgets, as the block's specification gives them for each copy
[[timing.clock]]
name = ["sclk"]
modes = ["func"]
period_ns = 0.90422
uncertainty_ns = [0.008, 0.0272]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.port]]
name = ["copy0_din_*", "copy1_din_*"]
modes = ["func"]
input_ns = [0.0, 0.362]

[[timing.port]]
name = ["copy0_tbus_s_*"]
modes = ["func"]
input_ns = [0.0, 0.452]

[[timing.port]]
name = ["copy1_tbus_n_*"]
modes = ["func"]
output_ns = [0.0, 0.452]

[[timing.port]]
name = ["copy0_dout_*", "copy1_dout_*"]
modes = ["func"]
output_ns = [0.0, 0.452]

[[timing.port]]
name = ["copy0_ahb_*", "copy0_hresetn", "copy1_ahb_*", "copy1_hresetn"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[mode]]
name = "func"
sdc = ["constraints/pair/func.sdc"]
vars = { CLOCK_ARRIVAL_DIR = "build/rsmp_metal/views" }

[[mode]]
name = "shift"
sdc = ["constraints/pair/shift.sdc"]
vars = { CLOCK_ARRIVAL_DIR = "build/rsmp_metal/views" }

[[crossing]]
scheme = "reset"
from = ["copy0_srst_n", "copy1_srst_n"]
modes = ["func"]
reason = "each copy's srst_n is asynchronous at its pin and reaches only that copy's two-flop synchronizer u_srst_sync"

# Release 1.3 of the block, from the hand-off of the metal change
[[macro]]
name = "rsmp"
lef = "build/rsmp_metal/handoff/rsmp.lef"
gds = "build/rsmp_metal/handoff/rsmp.gds"
lib = { slow = "build/rsmp_metal/handoff/rsmp_SS.lib", typical = "build/rsmp_metal/handoff/rsmp_TT.lib", fast = "build/rsmp_metal/handoff/rsmp_FF.lib" }
report = "build/signoff/rsmp_metal/report.json"

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["macros/fakeregfile_32x46.sv"]
