include = "signoff/rsmp8.limits.toml"
design = "rsmp8/rsmp8.json"

[files]
synth = "build/rsmp8/synth/rsmp.v"
def = "build/rsmp8/final/rsmp.def"
gds = "build/rsmp8/final/rsmp.gds"

# The derivative keeps release 1.0's ports, each on its edge in its order, on an outline of its own
[frozen]
start = "build/rsmp/final/rsmp.def"
keep = ["ports", "pin_order"]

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
