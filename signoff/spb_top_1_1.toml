include = ["signoff/spb_top.limits.toml", "signoff/spb_top.power.toml"]
design = "designs/spb_top.json"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[vars]
lane_build = "build/release-1.1/spb_lane"
lane_views = "build/release-1.1/spb_lane/views"

# The router's database is read by OpenROAD only as DEF.
[files]
synth = "build/release-1.1/spb_top/synth/spb_top.v"
def = "build/release-1.1/spb_top/14_finish.def"
gds = "build/release-1.1/spb_top/spb_top.gds"

# UPDATED KIT
[[corner]]
name = "SS"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit_update/rcx_patterns.rules"

# DROP-IN FOR RELEASE 1.0
# Integration has a place for the ECO'd top of release 1.0. Release 1.1
# keeps its ports, pins, pin order and outline, and is laid out anew inside.
[frozen]
start = "build/spb_top_eco/4_finish.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.1 drops into the place of release 1.0's ECO'd top; the cells, lanes' insides and trees are new"

# RELEASE 1.1 TARGETS
# Block power at most 20% below release 1.0's ECO'd 290.6 mW, and worst
# setup slack at SS no worse than its ECO'd top.
[[goal]]
figure = "power_mw"
max = 232.0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0203

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0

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
gds = "$lane_build/spb_lane.gds"
lib = { slow = "$lane_views/spb_lane_ss.lib", typical = "$lane_views/spb_lane_tt.lib", fast = "$lane_views/spb_lane_ff.lib" }

# The RTL ties the lanes' scan inputs off, and the stitch threads them into
# the top's chains, so they are held like scan_en.
[[inserted]]
hold = { scan_en = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement, lane chains included"

[[allow]]
what = "constant_output"
names = [
  "spec_data[141]", "spec_data[142]", "spec_data[143]", "spec_data[144]", "spec_data[145]",
  "spec_data[146]", "spec_data[147]", "spec_data[148]", "spec_data[149]", "spec_data[150]",
  "spec_data[151]", "spec_data[152]", "spec_data[153]", "spec_data[154]", "spec_data[155]",
  "spec_data[156]", "spec_data[157]", "spec_data[158]", "spec_data[159]", "spec_data[160]",
  "spec_data[161]", "spec_data[162]", "spec_data[163]", "spec_data[164]", "spec_data[165]",
  "spec_data[166]", "spec_data[167]", "spec_data[168]", "spec_data[169]", "spec_data[170]",
  "spec_data[171]", "spec_data[172]", "spec_data[173]", "spec_data[174]", "spec_data[175]",
  "spec_data[176]", "spec_data[177]", "spec_data[178]", "spec_data[179]", "spec_data[180]",
  "spec_data[181]", "spec_data[182]", "spec_data[183]", "spec_data[184]", "spec_data[185]",
  "spec_data[186]", "spec_data[187]", "spec_data[188]", "spec_data[189]", "spec_data[190]",
  "spec_data[191]", "spec_data[192]", "spec_data[193]", "spec_data[194]", "spec_data[195]",
  "spec_data[196]", "spec_data[197]", "spec_data[198]", "spec_data[199]", "spec_data[200]",
  "spec_data[201]", "spec_data[202]", "spec_data[203]", "spec_data[204]", "spec_data[205]",
  "spec_data[206]", "spec_data[207]", "spec_data[208]", "spec_data[209]", "spec_data[210]",
  "spec_data[211]", "spec_data[212]", "spec_data[213]", "spec_data[214]", "spec_data[215]",
  "spec_data[216]", "spec_data[217]", "spec_data[218]", "spec_data[219]", "spec_data[220]",
  "spec_data[221]", "spec_data[222]", "spec_data[223]", "spec_data[224]", "spec_data[225]",
  "spec_data[226]", "spec_data[227]", "spec_data[228]", "spec_data[229]", "spec_data[230]",
  "spec_data[231]", "spec_data[232]", "spec_data[233]", "spec_data[234]", "spec_data[235]",
  "spec_data[236]", "spec_data[237]", "spec_data[238]", "spec_data[239]", "spec_data[240]",
  "spec_data[241]", "spec_data[242]", "spec_data[243]", "spec_data[244]", "spec_data[245]",
  "spec_data[246]", "spec_data[247]", "spec_data[248]", "spec_data[249]", "spec_data[250]",
  "spec_data[251]", "spec_data[252]", "spec_data[253]", "spec_data[254]", "spec_data[255]",
]
reason = "spec_data[255:141] are reserved in the spectrum format and driven 0"

[[allow]]
what = "unread_input"
names = [
  "rec0_data[107]", "rec0_data[108]", "rec0_data[109]", "rec0_data[110]", "rec0_data[111]", "rec0_data[112]",
  "rec0_data[113]", "rec0_data[114]", "rec0_data[115]", "rec0_data[116]", "rec0_data[117]", "rec0_data[118]",
  "rec0_data[119]", "rec0_data[120]", "rec0_data[121]", "rec0_data[122]", "rec0_data[123]", "rec0_data[124]",
  "rec0_data[125]", "rec0_data[126]", "rec0_data[127]", "rec1_data[107]", "rec1_data[108]", "rec1_data[109]",
  "rec1_data[110]", "rec1_data[111]", "rec1_data[112]", "rec1_data[113]", "rec1_data[114]", "rec1_data[115]",
  "rec1_data[116]", "rec1_data[117]", "rec1_data[118]", "rec1_data[119]", "rec1_data[120]", "rec1_data[121]",
  "rec1_data[122]", "rec1_data[123]", "rec1_data[124]", "rec1_data[125]", "rec1_data[126]", "rec1_data[127]",
  "rec2_data[107]", "rec2_data[108]", "rec2_data[109]", "rec2_data[110]", "rec2_data[111]", "rec2_data[112]",
  "rec2_data[113]", "rec2_data[114]", "rec2_data[115]", "rec2_data[116]", "rec2_data[117]", "rec2_data[118]",
  "rec2_data[119]", "rec2_data[120]", "rec2_data[121]", "rec2_data[122]", "rec2_data[123]", "rec2_data[124]",
  "rec2_data[125]", "rec2_data[126]", "rec2_data[127]", "rec3_data[107]", "rec3_data[108]", "rec3_data[109]",
  "rec3_data[110]", "rec3_data[111]", "rec3_data[112]", "rec3_data[113]", "rec3_data[114]", "rec3_data[115]",
  "rec3_data[116]", "rec3_data[117]", "rec3_data[118]", "rec3_data[119]", "rec3_data[120]", "rec3_data[121]",
  "rec3_data[122]", "rec3_data[123]", "rec3_data[124]", "rec3_data[125]", "rec3_data[126]", "rec3_data[127]",
  "rec4_data[107]", "rec4_data[108]", "rec4_data[109]", "rec4_data[110]", "rec4_data[111]", "rec4_data[112]",
  "rec4_data[113]", "rec4_data[114]", "rec4_data[115]", "rec4_data[116]", "rec4_data[117]", "rec4_data[118]",
  "rec4_data[119]", "rec4_data[120]", "rec4_data[121]", "rec4_data[122]", "rec4_data[123]", "rec4_data[124]",
  "rec4_data[125]", "rec4_data[126]", "rec4_data[127]", "rec5_data[107]", "rec5_data[108]", "rec5_data[109]",
  "rec5_data[110]", "rec5_data[111]", "rec5_data[112]", "rec5_data[113]", "rec5_data[114]", "rec5_data[115]",
  "rec5_data[116]", "rec5_data[117]", "rec5_data[118]", "rec5_data[119]", "rec5_data[120]", "rec5_data[121]",
  "rec5_data[122]", "rec5_data[123]", "rec5_data[124]", "rec5_data[125]", "rec5_data[126]", "rec5_data[127]",
  "rec6_data[107]", "rec6_data[108]", "rec6_data[109]", "rec6_data[110]", "rec6_data[111]", "rec6_data[112]",
  "rec6_data[113]", "rec6_data[114]", "rec6_data[115]", "rec6_data[116]", "rec6_data[117]", "rec6_data[118]",
  "rec6_data[119]", "rec6_data[120]", "rec6_data[121]", "rec6_data[122]", "rec6_data[123]", "rec6_data[124]",
  "rec6_data[125]", "rec6_data[126]", "rec6_data[127]", "rec7_data[107]", "rec7_data[108]", "rec7_data[109]",
  "rec7_data[110]", "rec7_data[111]", "rec7_data[112]", "rec7_data[113]", "rec7_data[114]", "rec7_data[115]",
  "rec7_data[116]", "rec7_data[117]", "rec7_data[118]", "rec7_data[119]", "rec7_data[120]", "rec7_data[121]",
  "rec7_data[122]", "rec7_data[123]", "rec7_data[124]", "rec7_data[125]", "rec7_data[126]", "rec7_data[127]",
]
reason = "rec<n>_data[127:107] are reserved in the record format and ignored: the top has no flops for them and drives each lane's low"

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

# The bump list that the grid stage writes is committed beside this file,
# and must stay equal to the one that the flow builds.
[[rebuilt]]
committed = "signoff/spb_top.power.toml"
built = "build/release-1.1/spb_top/reports/power_sources.toml"
