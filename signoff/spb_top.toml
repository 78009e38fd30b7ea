include = "signoff/spb_top.limits.toml"
design = "designs/spb_top.json"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[vars]
lane_views = "build/spb_lane/views"

[files]
synth = "build/spb_top/synth/spb_top.v"
def = "build/spb_top/9_detail_place.def"

[[mode]]
name = "func"
sdc = ["constraints/spb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spb_top.shift.sdc"]

# The lane's views are made by its own flow (make lane-views), each Liberty
# file in a session with its corner alone.
[[macro]]
name = "spb_lane"
lef = "$lane_views/spb_lane.lef"
lib = { slow = "$lane_views/spb_lane_ss.lib", typical = "$lane_views/spb_lane_tt.lib", fast = "$lane_views/spb_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
reason = "the reset pins are asynchronous and each has its own synchronizer"

# The flow leaves scan_en free in func so that shift paths get repaired,
# which times the scan ports there too.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
