include = "signoff/rsmp.limits.toml"
design = "eco/rsmp_metal.json"

[files]
synth = "build/rsmp_metal/synth/rsmp.v"
def = "build/rsmp_metal/final/rsmp.def"
gds = "build/rsmp_metal/final/rsmp.gds"

# Release 1.3 is a metal-only change of the routed layout of release 1.1: spare cells joined and
# nets routed again, with the cells, their places and the base layers as they were
[frozen]
start = "build/rsmp_eco/final/rsmp.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]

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


# Targets of the metal change: no cell of release 1.1 added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Faults that the project's own checks must catch on release 1.3

[[fault]]
name = "moved_outline"
build = "python3 tests/faults/move_outline.py build/rsmp/place/rsmp.def"
command = "make check-floorplan-only"
says = "FAIL  die is the fixed outline"
needs = ["build/rsmp/place/rsmp.def"]

[[fault]]
name = "sram_off_m4_tracks"
build = "python3 tests/faults/move_sram_off_track.py build/rsmp/place/rsmp.def"
command = "make check-floorplan-only"
says = "signal pin on an M4 track (152 off"
needs = ["build/rsmp/place/rsmp.def"]

[[fault]]
name = "rvt_clock_tree"
build = "python3 tests/faults/clock_buffers_to_rvt.py build/rsmp_metal/final/rsmp.def"
command = "make metal-clock-report-only"
says = "FAIL sclk insertion"
needs = ["build/rsmp_metal/final/rsmp.def"]
release = true

[[fault]]
name = "slvt_over_share"
build = "python3 tests/faults/swap_to_slvt.py build/rsmp_metal/final/rsmp.def"
command = "make metal-check-size-only"
says = "FAIL  SLVT share"
needs = ["build/rsmp/place/rsmp.def", "build/rsmp_metal/final/rsmp.def"]

[[fault]]
name = "optimistic_view_arc"
build = "python3 tests/faults/shift_liberty_arc.py build/rsmp_metal/views/rsmp_SS.lib"
command = "make metal-check-views-only"
says = "FAIL, SS view is off the block"
needs = ["build/rsmp_metal/final/rsmp.v", "build/rsmp_metal/views/rsmp_SS.lib", "build/rsmp_metal/views/rsmp_TT.lib", "build/rsmp_metal/views/rsmp_FF.lib", "build/rsmp_metal/views/rsmp_SS.spef", "build/rsmp_metal/views/rsmp_TT.spef", "build/rsmp_metal/views/rsmp_FF.spef"]
release = true

[[fault]]
name = "unregistered_sync_strobe"
build = "python3 tests/faults/bypass_timing_bus.py build/rsmp_metal/final/rsmp.v"
command = "make metal-pair-timing-only THREADS=4"
says = "FAIL u_copy0/tbus_n_sync has no setup path"
needs = ["build/rsmp_metal/final/rsmp.v", "build/rsmp_metal/views/rsmp_SS.lib", "build/rsmp_metal/views/rsmp_FF.lib", "build/rsmp_metal/views/rsmp_SS.spef", "build/rsmp_metal/views/rsmp_FF.spef", "build/rsmp_pair/layout/rsmp_pair.v", "build/rsmp_pair/layout/rsmp_pair.spef"]

[[fault]]
name = "request_without_reset"
patch = "tests/faults/drop_request_reset.patch"
build = "make metal-sources"
command = "make metal-xprop-only"
says = "xprop: FAIL ID reads back"
needs = ["build/rsmp_metal/synth/rsmp.v"]

[[fault]]
name = "sync_delay_without_reset"
patch = "tests/faults/drop_sync_delay_reset.patch"
build = "make metal-sources"
command = "make metal-xprop-only"
says = "xprop: FAIL CTRL reads its reset value after srst_n in mid-traffic"
needs = ["build/rsmp_metal/synth/rsmp.v"]

[[fault]]
name = "swapped_scan_flops"
build = "python3 tests/faults/swap_scan_flops.py build/rsmp_metal/final/rsmp.scan"
command = "make metal-scan-only"
says = "flip-flops out of listed order"
needs = ["build/rsmp_metal/final/rsmp.v", "build/rsmp_metal/final/rsmp.scan", "build/rsmp_eco/eco/eco.log"]

[[fault]]
name = "inverted_scan_out"
build = "python3 tests/faults/invert_scan_out.py build/rsmp_metal/final/rsmp.v"
command = "make metal-scan-only"
says = "through an inverter after its last flip-flop"
needs = ["build/rsmp_metal/final/rsmp.v", "build/rsmp_metal/final/rsmp.scan", "build/rsmp_eco/eco/eco.log"]

[[fault]]
name = "wrong_spare_mapping"
build = "sed -i 's/^connect spare_regs_2 B _032999_/connect spare_regs_2 B net14686/' eco/metal_rev.map"
command = "make metal-proof-only"
says = "eco_patch: FAIL mapping"
needs = ["build/rsmp_eco/final/rsmp.v", "build/rsmp_metal/synth/rsmp.v"]

[[fault]]
name = "missing_router_report"
build = "rm build/rsmp_metal/metal/route_drc.rpt"
command = "make metal-finish-only"
says = "metal: no router report"
needs = ["build/rsmp_metal/metal/spliced.def", "build/rsmp_metal/metal/route_drc.rpt"]

[[fault]]
name = "metal_rev_of_release_1_1"
build = "cp build/rsmp_eco/synth/rsmp.v build/rsmp_metal/synth/rsmp.v"
command = "make metal-xprop-only"
says = "xprop: FAIL CAPS reads back"
needs = ["build/rsmp_eco/synth/rsmp.v", "build/rsmp_metal/synth/rsmp.v"]

[[fault]]
name = "pair_same_sync_delay"
patch = "tests/faults/pair_same_sync_delay.patch"
build = "make metal-sources"
command = "make metal-pair-test"
says = "pair: FAIL sync event on the same edge in both copies"
