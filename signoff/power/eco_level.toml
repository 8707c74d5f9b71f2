# Release 1.1 as measured by the power table
design = "eco/rsmp_eco.json"

[files]
synth = "build/rsmp_eco/synth/rsmp.v"
def = "build/rsmp_eco/final/rsmp.def"
gds = "build/rsmp_eco/final/rsmp.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched into chains after the first placement"
