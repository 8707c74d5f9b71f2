include = "signoff/rsmp_lp.limits.toml"
design = "lp/rsmp_lp.json"

[files]
synth = "build/rsmp_lp/synth/rsmp.v"
def = "build/rsmp_lp/final/rsmp.def"
gds = "build/rsmp_lp/final/rsmp.gds"

# The mask set drops into the column and pair of release 1.0: same ports, pins, pin order and outline
[frozen]
start = "build/rsmp/final/rsmp.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["macros/fakeregfile_32x46.sv"]

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, and so are IDLE and BUSY, so only bit 1 of the transfer type is read"

[[crossing]]
scheme = "reset"
from = ["srst_n"]
modes = ["func"]
reason = "srst_n is asynchronous at its pin and reaches only the two-flop synchronizer u_srst_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.bridge_request", "u_bridge_sample.bridge_acknowledge", "u_srst_sync.sync_out", "u_ahb_slave.fabric_reset"]
reason = "request and acknowledge levels of the four-phase bridge, the sample reset seen by the fabric half, and the registered fabric reset seen by the sample half"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.bridge_address", "u_ahb_slave.bridge_write", "u_ahb_slave.bridge_write_data", "u_bridge_sample.bridge_read_data"]
reason = "held stable while the request or the acknowledge is high, and captured under the synchronized request or acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched into chains after the first placement"

# Faults that the project's own checks must catch on the mask set

[[fault]]
name = "moved_outline"
build = "python3 tests/faults/move_outline.py build/rsmp_lp/place/rsmp.def"
command = "make lp-check-floorplan-only"
says = "FAIL  die is the fixed outline"
needs = ["build/rsmp_lp/place/rsmp.def"]

[[fault]]
name = "sram_off_m4_tracks"
build = "python3 tests/faults/move_sram_off_track.py build/rsmp_lp/place/rsmp.def"
command = "make lp-check-floorplan-only"
says = "signal pin on an M4 track (152 off"
needs = ["build/rsmp_lp/place/rsmp.def"]

[[fault]]
name = "crowded_clock_leaf"
build = "python3 tests/faults/crowd_clock_leaf.py build/rsmp_lp/final/rsmp.def"
command = "make lp-clock-report-only"
says = "sinks, over the cap of 20"
needs = ["build/rsmp_lp/final/rsmp.def"]

[[fault]]
name = "crowded_gate_leaf"
build = "python3 lp/faults/crowd_gate_net.py build/rsmp_lp/final/rsmp.def"
command = "make lp-clock-report-only"
says = "sinks, over the cap of 20"
needs = ["build/rsmp_lp/final/rsmp.def"]

[[fault]]
name = "rvt_clock_tree"
build = "python3 tests/faults/clock_buffers_to_rvt.py build/rsmp_lp/final/rsmp.def"
command = "make lp-clock-report-only"
says = "FAIL sclk insertion"
needs = ["build/rsmp_lp/final/rsmp.def"]
release = true

[[fault]]
name = "utilization_over_window"
build = "python3 tests/faults/copy_cells.py build/rsmp_lp/place/rsmp.def"
command = "make lp-check-size-only"
says = "FAIL  utilization"
needs = ["build/rsmp_lp/place/rsmp.def", "build/rsmp_lp/final/rsmp.def"]

[[fault]]
name = "slvt_over_share"
build = "python3 tests/faults/swap_to_slvt.py build/rsmp_lp/final/rsmp.def"
command = "make lp-check-size-only"
says = "FAIL  SLVT share"
needs = ["build/rsmp_lp/place/rsmp.def", "build/rsmp_lp/final/rsmp.def"]

[[fault]]
name = "optimistic_view_arc"
build = "python3 tests/faults/shift_liberty_arc.py build/rsmp_lp/views/rsmp_SS.lib"
command = "make lp-check-views-only"
says = "FAIL, SS view is off the block"
needs = ["build/rsmp_lp/final/rsmp.v", "build/rsmp_lp/views/rsmp_SS.lib", "build/rsmp_lp/views/rsmp_TT.lib", "build/rsmp_lp/views/rsmp_FF.lib", "build/rsmp_lp/views/rsmp_SS.spef", "build/rsmp_lp/views/rsmp_TT.spef", "build/rsmp_lp/views/rsmp_FF.spef"]
release = true

[[fault]]
name = "unregistered_sync_strobe"
build = "python3 tests/faults/bypass_timing_bus.py build/rsmp_lp/final/rsmp.v"
command = "make lp-pair-timing-only THREADS=4"
says = "FAIL u_copy0/tbus_n_sync has no setup path"
needs = ["build/rsmp_lp/final/rsmp.v", "build/rsmp_lp/views/rsmp_SS.lib", "build/rsmp_lp/views/rsmp_FF.lib", "build/rsmp_lp/views/rsmp_SS.spef", "build/rsmp_lp/views/rsmp_FF.spef", "build/rsmp_lp_pair/layout/rsmp_pair.v", "build/rsmp_lp_pair/layout/rsmp_pair.spef"]

[[fault]]
name = "request_without_reset"
patch = "tests/faults/drop_request_reset.patch"
build = "make lp-sources"
command = "make lp-xprop-only"
says = "xprop: FAIL ID reads back"
needs = ["build/rsmp_lp/synth/rsmp.v"]

[[fault]]
name = "sync_delay_without_reset"
patch = "tests/faults/drop_sync_delay_reset.patch"
build = "make lp-sources"
command = "make lp-xprop-only"
says = "xprop: FAIL CTRL reads its reset value after srst_n in mid-traffic"
needs = ["build/rsmp_lp/synth/rsmp.v"]

[[fault]]
name = "swapped_scan_flops"
build = "python3 tests/faults/swap_scan_flops.py build/rsmp_lp/final/rsmp.scan"
command = "make lp-scan-only"
says = "flip-flops out of listed order"
needs = ["build/rsmp_lp/final/rsmp.v", "build/rsmp_lp/final/rsmp.scan", "build/rsmp_lp/place/place.log"]

[[fault]]
name = "inverted_scan_out"
build = "python3 tests/faults/invert_scan_out.py build/rsmp_lp/final/rsmp.v"
command = "make lp-scan-only"
says = "through an inverter after its last flip-flop"
needs = ["build/rsmp_lp/final/rsmp.v", "build/rsmp_lp/final/rsmp.scan", "build/rsmp_lp/place/place.log"]

[[fault]]
name = "pair_same_sync_delay"
patch = "tests/faults/pair_same_sync_delay.patch"
build = "make lp-sources"
command = "make lp-pair-test"
says = "pair: FAIL sync event on the same edge in both copies"

# The SRAM clock gates of the mask set: a gate whose compares leave out the valid bits of the slots
# behind (the write) or ahead (the read) drops a needed access, which the locked testbench's
# schedules run must catch
[[fault]]
name = "write_gate_without_valid"
patch = "lp/faults/write_gate_without_valid.patch"
build = "make lp-sources"
command = "make lp-bench-only LP_TEST=schedules"
says = "bench: FAIL +test=schedules"
needs = ["build/rsmp_lp/src/tb/rsmp_tb.sv"]

[[fault]]
name = "read_gate_without_valid"
patch = "lp/faults/read_gate_without_valid.patch"
build = "make lp-sources"
command = "make lp-bench-only LP_TEST=schedules"
says = "bench: FAIL +test=schedules"
needs = ["build/rsmp_lp/src/tb/rsmp_tb.sv"]

# A gate that opens on a restart, or whose write compare leaves out the valid bit of the slot two
# behind, changes no output in most runs; the gate monitor around the locked testbench catches both
[[fault]]
name = "read_gate_on_restart"
patch = "lp/faults/read_gate_on_restart.patch"
build = "make lp-sources"
command = "make lp-gate-bench-only"
says = "gate bench: FAIL +test=workload"
needs = ["build/rsmp_lp/src/tb/rsmp_tb.sv"]

[[fault]]
name = "write_gate_without_second_valid"
patch = "lp/faults/write_gate_without_second_valid.patch"
build = "make lp-sources"
command = "make lp-gate-bench-only"
says = "gate bench: FAIL +test=workload"
needs = ["build/rsmp_lp/src/tb/rsmp_tb.sv"]
