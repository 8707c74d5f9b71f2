include = "signoff/rsmp.limits.toml"
design = "eco/rsmp_eco.json"

[files]
synth = "build/rsmp_eco/synth/rsmp.v"
def = "build/rsmp_eco/final/rsmp.def"
gds = "build/rsmp_eco/final/rsmp.gds"

# Release 1.1 is a functional ECO of the routed layout of release 1.0
[frozen]
start = "build/rsmp/final/rsmp.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# New flip-flops on the sample tree's leaves and spare flip-flops, which the clock tree gains as
# sinks; then the cells of the cones that the patch replaced, which drive nothing after it (the
# list of build/rsmp_eco/eco/patch.tcl, eco_removed_insts, written by scripts/eco_patch.py)
except = [
  "u_regs.sat_status*", "u_output.dout_saturated*", "spare_*",
  "_065840_", "_065853_", "_065871_", "_065872_", "_075149_", "_075150_", "_075152_", "_075153_",
  "_075154_", "_075155_", "_075156_", "_075157_", "_075158_", "_075159_", "_075160_", "_075161_",
  "_075163_", "_075165_", "_075166_", "_075185_", "_075186_", "_075187_", "_075188_", "_075189_",
  "_075199_", "_075203_", "_075214_", "_075226_", "_075227_", "_075228_", "_075229_", "_075230_",
  "_075234_", "_075245_", "_075246_", "_075542_", "_075553_", "_075614_", "_075632_", "_075647_",
  "_075648_", "_075649_", "_075664_", "_075665_", "_075670_", "_075680_", "_075684_", "_075695_",
  "_075696_", "_075701_", "_075711_", "_075716_", "_075726_", "_075727_", "_075731_", "_075732_",
  "_075744_", "_075745_", "_075749_", "_075753_", "_075755_", "_075770_", "_075778_", "_075779_",
  "_075798_", "_075809_", "_075810_", "_075815_", "_075816_", "_075817_", "_075818_", "_075828_",
  "_075829_", "_075845_", "_075851_", "_075905_", "_075906_", "_075932_", "_075933_", "_075934_",
  "_075946_", "_075947_", "_075948_", "_075949_", "_075951_", "_075952_", "_075953_", "_075954_",
  "_075955_", "_075956_", "_075957_", "_075958_", "_075959_", "_075960_", "_075961_", "_075962_",
  "_075963_", "_075964_", "_075965_", "_075966_", "_075967_", "_075968_", "_075969_", "_075970_",
  "_075971_", "_075972_", "_075973_", "_075974_", "_075975_", "_075977_", "_075978_", "_075980_",
  "_075981_", "_075982_", "_075983_", "_075984_", "_082576_", "_082581_", "_082585_", "_082624_",
  "_082629_", "_082630_", "_082638_", "_082675_", "_082676_", "_082699_", "_082757_", "_082905_",
  "_082910_", "_082948_", "_082991_", "_083011_", "_083012_", "_083044_", "_083045_", "_083064_",
  "_083065_", "_083083_", "_083101_", "_083110_", "_084165_", "_084166_", "_084167_", "_084168_",
  "_084169_", "_084173_", "_084177_", "_084178_", "_084179_", "_084180_", "_084181_", "_084195_",
  "_084196_", "_084197_", "_084198_", "_084235_", "_084236_", "_084237_", "_084238_", "_084239_",
  "_084240_", "_087398_", "_087403_", "_087404_", "_087405_", "_087406_", "_087407_", "_087408_",
  "_087409_", "_087410_", "_087413_", "_087541_", "_087542_", "_087543_", "_087545_", "_087546_",
  "_087547_", "_087549_", "_087550_", "_087551_", "_087552_", "_087553_", "_087554_", "_087555_",
  "_087556_", "_087557_", "_087558_", "_087559_", "_087560_", "_087561_", "_087562_", "_087563_",
  "_087570_", "_087571_", "_087574_", "_087575_", "_087576_", "_087577_", "_087578_", "_088098_",
  "_088113_", "_088114_", "_088115_", "_088116_", "_088117_", "_088592_", "_088593_", "_088727_",
  "_091453_", "_091454_", "_091472_", "_091628_", "_091629_", "_091684_", "_091685_", "_092061_",
  "_092062_", "hold14919", "hold14920", "hold14921", "hold14923", "hold14924", "hold14925", "hold14926",
  "hold15503", "hold15506", "hold15544", "hold15553", "hold15595", "hold15596",
]
reason = "release 1.1 adds the saturation status to the routed layout of release 1.0 by a functional ECO: new and replaced cones, 34 flip-flops on leaves of the sample clock tree and spare cells"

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


# Targets of the ECO: no cell of release 1.0 moves or changes size
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Faults that the project's own checks must catch on release 1.1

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
build = "python3 tests/faults/clock_buffers_to_rvt.py build/rsmp_eco/final/rsmp.def"
command = "make eco-clock-report-only"
says = "FAIL sclk insertion"
needs = ["build/rsmp_eco/final/rsmp.def"]
release = true

[[fault]]
name = "slvt_over_share"
build = "python3 tests/faults/swap_to_slvt.py build/rsmp_eco/final/rsmp.def"
command = "make eco-check-size-only"
says = "FAIL  SLVT share"
needs = ["build/rsmp/place/rsmp.def", "build/rsmp_eco/final/rsmp.def"]

[[fault]]
name = "optimistic_view_arc"
build = "python3 tests/faults/shift_liberty_arc.py build/rsmp_eco/views/rsmp_SS.lib"
command = "make eco-check-views-only"
says = "FAIL, SS view is off the block"
needs = ["build/rsmp_eco/final/rsmp.v", "build/rsmp_eco/views/rsmp_SS.lib", "build/rsmp_eco/views/rsmp_TT.lib", "build/rsmp_eco/views/rsmp_FF.lib", "build/rsmp_eco/views/rsmp_SS.spef", "build/rsmp_eco/views/rsmp_TT.spef", "build/rsmp_eco/views/rsmp_FF.spef"]
release = true

[[fault]]
name = "unregistered_sync_strobe"
build = "python3 tests/faults/bypass_timing_bus.py build/rsmp_eco/final/rsmp.v"
command = "make eco-pair-timing-only THREADS=4"
says = "FAIL u_copy0/tbus_n_sync has no setup path"
needs = ["build/rsmp_eco/final/rsmp.v", "build/rsmp_eco/views/rsmp_SS.lib", "build/rsmp_eco/views/rsmp_FF.lib", "build/rsmp_eco/views/rsmp_SS.spef", "build/rsmp_eco/views/rsmp_FF.spef", "build/rsmp_pair/layout/rsmp_pair.v", "build/rsmp_pair/layout/rsmp_pair.spef"]

[[fault]]
name = "request_without_reset"
patch = "tests/faults/drop_request_reset.patch"
build = "make eco-sources"
command = "make eco-xprop-only"
says = "xprop: FAIL ID reads back"
needs = ["build/rsmp_eco/synth/rsmp.v"]

[[fault]]
name = "sync_delay_without_reset"
patch = "tests/faults/drop_sync_delay_reset.patch"
build = "make eco-sources"
command = "make eco-xprop-only"
says = "xprop: FAIL CTRL reads its reset value after srst_n in mid-traffic"
needs = ["build/rsmp_eco/synth/rsmp.v"]

[[fault]]
name = "swapped_scan_flops"
build = "python3 tests/faults/swap_scan_flops.py build/rsmp_eco/final/rsmp.scan"
command = "make eco-scan-only"
says = "flip-flops out of listed order"
needs = ["build/rsmp_eco/final/rsmp.v", "build/rsmp_eco/final/rsmp.scan", "build/rsmp_eco/eco/eco.log"]

[[fault]]
name = "inverted_scan_out"
build = "python3 tests/faults/invert_scan_out.py build/rsmp_eco/final/rsmp.v"
command = "make eco-scan-only"
says = "through an inverter after its last flip-flop"
needs = ["build/rsmp_eco/final/rsmp.v", "build/rsmp_eco/final/rsmp.scan", "build/rsmp_eco/eco/eco.log"]

[[fault]]
name = "undeclared_change"
build = "sed -i '/bridge_read_data/d' eco/changed.txt"
command = "make eco-patch-only"
says = "changed but no pattern of eco/changed.txt names it"
needs = ["build/rsmp/final/rsmp.v", "build/rsmp_eco/synth/rsmp.v"]

[[fault]]
name = "pair_same_sync_delay"
patch = "tests/faults/pair_same_sync_delay.patch"
build = "make eco-sources"
command = "make pair-test"
says = "pair: FAIL sync event on the same edge in both copies"
