include = "signoff/spb_lane.limits.toml"
design = "designs/spb_lane.json"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# The benches must tell an SRAM model that merges writes from one that
# overwrites (the kit's model merges).
[[fault]]
patch = "tests/cases/faults/ram_merges_writes_1_1.patch"
fails = "bench:run/test=back_to_back"

[files]
synth = "build/release-1.1/spb_lane/synth/spb_lane.v"
def = "build/release-1.1/spb_lane/14_finish.def"
gds = "build/release-1.1/spb_lane/spb_lane.gds"

# UPDATED KIT
# Release 1.1 is built on the updated kit, and every corner is extracted
# with the updated rules that make kit-update derives from the kit's.
[[corner]]
name = "SS"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit_update/rcx_patterns.rules"

# RELEASE 1.1 TARGETS
# Worst setup slack at SS no worse than the ECO'd lane of release 1.0.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0454

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0

[[mode]]
name = "func"
sdc = ["constraints/spb_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spb_lane.shift.sdc"]

# Scan is stitched after placement, so the RTL leaves the chains open.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# The record's reserved bits are ignored, as the interface specifies.
[[allow]]
what = "unread_input"
names = ["rec_data[107]", "rec_data[108]", "rec_data[109]", "rec_data[110]", "rec_data[111]", "rec_data[112]", "rec_data[113]", "rec_data[114]", "rec_data[115]", "rec_data[116]", "rec_data[117]", "rec_data[118]", "rec_data[119]", "rec_data[120]", "rec_data[121]", "rec_data[122]", "rec_data[123]", "rec_data[124]", "rec_data[125]", "rec_data[126]", "rec_data[127]"]
reason = "rec_data[127:107] are reserved in the record and ignored by the lane"

# CROSSINGS
# The ring bridge is a four-phase handshake between ring_clk and clk.
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request"]
stages = 3
reason = "the ring side's request, taken into clk by three flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.acknowledge"]
stages = 2
reason = "the core's acknowledge, taken into ring_clk by two flops"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.holding_address", "u_bridge.holding_data", "u_bridge.holding_write"]
reason = "the holding register is loaded before the request rises and stays until the acknowledge returns; clk reads it only in the access cycle that the request synchronizer starts"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.core_data"]
to = ["u_bridge.read_data"]
reason = "core_data stays while the acknowledge is high; ring_clk loads read_data only on completion, which the acknowledge synchronizer gives"

# PORT BUDGETS
# The lane's own budgets, derived in constraints/spb_lane.func.sdc from the
# top's record slice beside each lane and its merge tree.
[[timing.port]]
name = ["rec_valid", "rec_data*"]
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["rec_ready"]
modes = ["func"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["spec_valid", "spec_data*"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["spec_ready"]
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.15]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["ring_in*", "ring_rst_n"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["ring_out*"]
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0
