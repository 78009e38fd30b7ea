LANE_BUILD := $(BUILD)/spb_lane
LANE_SYNTH := $(LANE_BUILD)/synth
LANE_LOGS := $(LANE_BUILD)/logs
LANE_VIEWS := $(LANE_BUILD)/views

# GLOBAL ROUTE
# Tracks held back on M2 to M6 in the global route. Release 1.1 holds back
# fewer: its lane overflowed by one track at the east SRAM column's pin edge
# at 0.25, where release 1.0 had delay cells on every SRAM input.
LANE_GLOBAL_ROUTE_ADJUSTMENT := $(if $(filter 1.1,$(RELEASE)),0.2,0.25)

# LIBRARIES
# Synthesis and placement use the LVT cells at SS alone.
lvt_libs = $(LIB_DIR)/asap7sc7p5t_AO_LVT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_LVT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_$(1)_nldm_211120.lib.gz
LANE_MACRO_LIB := $(LIB_DIR)/fakeram_256x64.lib
LANE_SS_LIBS := $(call lvt_libs,SS)

# Flops map to DFFHQN only, whose scan twins (SDFH) have the same pins and
# polarity. No latch, negative-edge or asynchronous flop is expected, and
# inferred clock gates take ICGx1 alone.
LANE_DONT_USE := DFFHQx4_* DFFLQ* DFFASRHQNx1_* SDF* DHL* DLL* \
  ICGx2_* ICGx2p67DC_* ICGx3_* ICGx4_* ICGx4DC_* ICGx5_* ICGx5p33DC_* ICGx6p67DC_* ICGx8DC_*
LANE_CLOCK_GATE := ICGx1_ASAP7_75t_L

# After the scan swap, repair may size scan flops and clock gates but must
# not bring back a plain or negative-edge flop, a latch or an
# asynchronous flop.
LANE_LAYOUT_DONT_USE := DFFHQ* DFFLQ* DFFASRHQNx1_* SDFL* DHL* DLL*

# RELEASE 1.1
# Release 1.1 is built on the updated kit: the banned xp33 cells are never
# used, timing-driven placement keeps to the allowed cells as well, and the
# flow estimates wires with the updated layer RC. Each SRAM clock gate
# takes its clock three buffer levels above its pin registers' leaf. Setup
# repair at the global route changes only the cells of failing paths, and
# hold is repaired once, at the global route, where the wires are known:
# repaired at placement too, a trial lane took 488 hold cells there and
# 1,040 more at the global route, most for margin that the new wires took
# away (runs/power-02). At the top, input ports get back the buffers that
# timing repair took out, a port slice group later than 20 ps after the
# port registers' mean clock has its gates moved up the tree, and M7 is
# closed 3 um inside each lane's east edge along its record pins. The
# routed lane's setup and hold are repaired once more on wires extracted
# with the updated rules, aiming at 55 ps of setup: the repairs before the
# route left the multiplier array at +43.6 ps at sign-off (runs/power-02).
# Hold is mended there only where it misses (a margin of -1 ps): with 10 ps
# the repair added 623 hold cells, many on port paths, whose setup arcs in
# the lane's views grew by up to 80 ps, and the top then missed setup and
# hold at SS (runs/power-03). At the top, the SDC's budget reference (the
# register nearest the mean clock arrival) is chosen on estimated wires
# rather than on none, as sign-off chooses it on extracted ones, and the
# routed top is repaired to 50 ps of setup and 5 ps of hold on the
# updated rules (runs/power-04). Every extraction of the flow, the routed
# repairs' and each level's finish stage, uses the updated rules, so the
# lane's views, the routed checks and flat timing read the update.
# Release 1.0 keeps the kit as it was and takes the update by ECO.
ifeq ($(RELEASE),1.1)
LANE_DONT_USE += *xp33_*
LANE_LAYOUT_DONT_USE += *xp33_*
RELEASE_LAYOUT_SETTINGS = LAYER_RC=$(KIT_BUILD)/layer_rc.tcl RAM_GATE_LEVELS=3 LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
  PLACEMENT_DONT_USE=1 PLACEMENT_HOLD_REPAIR=0 SRAM_HOLD_ROUND=0 KEEP_PORT_BUFFERS=1 \
  PORT_SLICE_SKEW_PS=20 RECORD_PIN_STRIP_UM=3.0 \
  ROUTED_SETUP_MARGIN_PS=55 ROUTED_HOLD_MARGIN_PS=$(ROUTED_HOLD_MARGIN_PS) EXTRACTION_RULES=$(KIT_BUILD)/rcx_patterns.rules \
  $(if $(TOP_ROUTED_SETUP_MARGIN_PS),TOP_ROUTED_SETUP_MARGIN_PS=$(TOP_ROUTED_SETUP_MARGIN_PS) TOP_ROUTED_HOLD_MARGIN_PS=$(TOP_ROUTED_HOLD_MARGIN_PS)) \
  TOP_BUDGETS_ON_WIRES=1 SCAN_ENDS_AT_PINS=1
TOP_ROUTED_SETUP_MARGIN_PS ?= 50
TOP_ROUTED_HOLD_MARGIN_PS ?= 5
ROUTED_HOLD_MARGIN_PS ?= -1
RELEASE_LAYOUT_INPUTS = $(KIT_SUMMARY)
RELEASE_LAYOUT_FILES = $(KIT_BUILD)/layer_rc.tcl $(KIT_BUILD)/rcx_patterns.rules $(LAYOUT_HOOKS)
endif

# SOURCES
LANE_RTL := rtl/spb_lane.sv rtl/lane_input.sv rtl/slot_control.sv rtl/bin_diff.sv rtl/coef_bank.sv \
  rtl/unfold_array.sv rtl/unfold_norm.sv rtl/spectrum_acc.sv rtl/spectrum_ram.sv rtl/lane_output.sv \
  rtl/ring_node.sv rtl/ring_bridge.sv rtl/clock_gate.sv rtl/sync_cell.sv

# Release 1.0's accumulator and SRAM wrapper, before the SRAM clock gate.
ifeq ($(RELEASE),1.0)
LANE_RTL := $(patsubst rtl/spectrum_%.sv,rtl/release_1_0/spectrum_%.sv,$(LANE_RTL))
endif
LANE_FUNC_SDC := constraints/spb_lane.func.sdc
LANE_SHIFT_SDC := constraints/spb_lane.shift.sdc

# SYNTHESIS
LANE_NETLIST := $(LANE_SYNTH)/spb_lane.v

$(LANE_NETLIST): FORCE
	@scripts/stage.sh $@ $(LANE_LOGS)/synth.log $(LANE_RTL) tools/synth.tcl $(LANE_FUNC_SDC) -- \
	  $(call synthesis,$(LANE_SYNTH),spb_lane,$(LANE_RTL),$(LANE_SS_LIBS) $(LANE_MACRO_LIB),$(LANE_FUNC_SDC),$(LANE_DONT_USE),none,$(LANE_CLOCK_GATE))
	@grep -h '^cells\|^registers\|^area' $(LANE_SYNTH)/reports/results.txt

# LAYOUT
LANE_LAYOUT_SETTINGS = DESIGN_NAME=spb_lane \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  SC_LEF=$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  ADDITIONAL_LEFS=$(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  LIB_FILES='$(LANE_SS_LIBS)' \
  ADDITIONAL_LIBS=$(LANE_MACRO_LIB) \
  MAKE_TRACKS=$(PLATFORM_DIR)/openRoad/make_tracks.tcl \
  PLACE_SITE=asap7sc7p5t \
  TAP_CELL_NAME=TAPCELL_ASAP7_75t_L \
  DONT_USE_CELLS='$(LANE_LAYOUT_DONT_USE)' \
  SCAN_ENABLE_PORTS=scan_en \
  SDC_FILE=$(LANE_FUNC_SDC) \
  SYNTH_NETLIST=$(LANE_NETLIST) \
  RESULTS_DIR=$(LANE_BUILD) \
  REPORTS_DIR=$(LANE_BUILD)/reports$(if $(RELEASE_LAYOUT_SETTINGS), $(RELEASE_LAYOUT_SETTINGS))

LANE_STAGES := 1_floorplan 2_macros 3_pins 4_grid 5_scan_swap 6_global_place 7_scan_stitch 8_repair 9_detail_place
LANE_COMMON_TCL := flow/common/flow.tcl flow/common/scan.tcl

# $(call lane_stage,STAGE,PREVIOUS_TARGET,MORE_INPUTS)
define lane_stage
$(LANE_BUILD)/$(1).odb: $(2) $(RELEASE_LAYOUT_INPUTS) FORCE
	@scripts/stage.sh $$@ $(LANE_LOGS)/$(1).log $(2).sum flow/lane/$(1).tcl $(LANE_COMMON_TCL) $(LANE_FUNC_SDC) $(3) $(RELEASE_LAYOUT_FILES) -- \
	  $$(call layout,flow/lane/$(1).tcl,$$(LANE_LAYOUT_SETTINGS))
endef

$(eval $(call lane_stage,1_floorplan,$(LANE_NETLIST)))
$(foreach i,2 3 4 5 6 7 8,$(eval $(call lane_stage,$(word $(i),$(LANE_STAGES)),$(LANE_BUILD)/$(word $(shell expr $(i) - 1),$(LANE_STAGES)).odb)))
$(eval $(call lane_stage,9_detail_place,$(LANE_BUILD)/8_repair.odb,flow/lane/report.tcl))

LANE_PLACED := $(LANE_BUILD)/9_detail_place.odb

# CLOCK TREE AND ROUTING
# From the clock tree on, every stage times SS and FF together.
LANE_ROUTE_SETTINGS = $(LANE_LAYOUT_SETTINGS) FAST_LIB_FILES='$(call lvt_libs,FF)' GLOBAL_ROUTE_ADJUSTMENT=$(LANE_GLOBAL_ROUTE_ADJUSTMENT)

# $(call lane_route_stage,STAGE,PREVIOUS_TARGET,MORE_INPUTS)
define lane_route_stage
$(LANE_BUILD)/$(1).odb: $(2) $(RELEASE_LAYOUT_INPUTS) FORCE
	@scripts/stage.sh $$@ $(LANE_LOGS)/$(1).log $(2).sum flow/lane/$(1).tcl flow/lane/corners.tcl flow/lane/stage_report.tcl flow/lane/report.tcl $(LANE_COMMON_TCL) $(LANE_FUNC_SDC) $(3) $(RELEASE_LAYOUT_FILES) -- \
	  $$(call layout,flow/lane/$(1).tcl,$$(LANE_ROUTE_SETTINGS))
endef

$(eval $(call lane_route_stage,10_clock_tree,$(LANE_PLACED)))
$(eval $(call lane_route_stage,11_repair,$(LANE_BUILD)/10_clock_tree.odb))
$(eval $(call lane_route_stage,12_global_route,$(LANE_BUILD)/11_repair.odb))
$(eval $(call lane_route_stage,13_detail_route,$(LANE_BUILD)/12_global_route.odb))
$(eval $(call lane_route_stage,14_finish,$(LANE_BUILD)/13_detail_route.odb))

# The detailed route takes eight threads, fixed so that it repeats. The
# setting is private, or make would hand it down to every earlier stage.
$(LANE_BUILD)/13_detail_route.odb: private FLOW_THREADS = 8

LANE_CLOCKED := $(LANE_BUILD)/11_repair.odb
LANE_GLOBAL_ROUTED := $(LANE_BUILD)/12_global_route.odb
LANE_ROUTED := $(LANE_BUILD)/14_finish.odb

# VIEWS
# The views come from the routed lane. Each Liberty view comes from a
# session with its corner alone, and from constraints without the driving
# cell, which would else be counted into every arc of the model.
$(LANE_VIEWS)/spb_lane.sdc: FORCE
	@mkdir -p $(@D)
	@grep -v set_driving_cell $(LANE_FUNC_SDC) > $@

$(LANE_VIEWS)/spb_lane.lef: $(LANE_ROUTED) FORCE
	@scripts/stage.sh $@ $(LANE_LOGS)/views_lef.log $(LANE_ROUTED).sum flow/lane/abstract.tcl $(LANE_COMMON_TCL) -- \
	  $(call layout,flow/lane/abstract.tcl,$(LANE_LAYOUT_SETTINGS) VIEWS_DIR=$(LANE_VIEWS))

# $(call lane_view,CORNER,LIBRARY_CORNER)
define lane_view
$(LANE_VIEWS)/spb_lane_$(1).lib: $(LANE_ROUTED) $(LANE_VIEWS)/spb_lane.sdc FORCE
	@scripts/stage.sh $$@ $(LANE_LOGS)/views_$(1).log $(LANE_ROUTED).sum $(LANE_VIEWS)/spb_lane.sdc flow/lane/views.tcl $(LANE_COMMON_TCL) -- \
	  $$(call layout,flow/lane/views.tcl,$$(LANE_LAYOUT_SETTINGS) LIB_FILES='$$(call lvt_libs,$(2))' SDC_FILE=$(LANE_VIEWS)/spb_lane.sdc VIEWS_DIR=$(LANE_VIEWS) VIEW_CORNER=$(1))
endef

$(eval $(call lane_view,ss,SS))
$(eval $(call lane_view,tt,TT))
$(eval $(call lane_view,ff,FF))

# PICTURE
LANE_PICTURE := $(LANE_BUILD)/spb_lane_placed.png

$(LANE_PICTURE): $(LANE_PLACED) FORCE
	@scripts/stage.sh $@ $(LANE_LOGS)/picture.log $(LANE_PLACED).sum flow/common/picture.tcl -- \
	  env QT_QPA_PLATFORM=offscreen $(LANE_LAYOUT_SETTINGS) PICTURE_DEF=$(LANE_BUILD)/9_detail_place.def PICTURE_FILE=$@ \
	  openroad -no_splash -exit -threads $(FLOW_THREADS) flow/common/picture.tcl

# GDS
# The routed DEF is streamed with KLayout and the kit's cell layouts. The
# SRAMs have no layout in the kit and stay empty cells, as their LEF
# abstracts do at the top.
LANE_GDS := $(LANE_BUILD)/spb_lane.gds
PYTHON_EXE ?= python3

$(LANE_GDS): $(LANE_ROUTED) scripts/merge_gds.py FORCE
	@scripts/stage.sh $@ $(LANE_LOGS)/gds.log $(LANE_ROUTED).sum scripts/merge_gds.py -- \
	  $(PYTHON_EXE) scripts/merge_gds.py --def $(LANE_BUILD)/14_finish.def --top spb_lane \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	  --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	  --allow-empty fakeram_256x64 \
	  --out $@

# ROUTED PICTURE
LANE_ROUTED_PICTURE := $(LANE_BUILD)/spb_lane_routed.png

$(LANE_ROUTED_PICTURE): $(LANE_ROUTED) FORCE
	@scripts/stage.sh $@ $(LANE_LOGS)/routed_picture.log $(LANE_ROUTED).sum flow/common/picture.tcl -- \
	  env QT_QPA_PLATFORM=offscreen $(LANE_LAYOUT_SETTINGS) PICTURE_DEF=$(LANE_BUILD)/14_finish.def PICTURE_FILE=$@ \
	  openroad -no_splash -exit -threads $(FLOW_THREADS) flow/common/picture.tcl

# TARGETS
.PHONY: lane-synth lane-place lane-cts lane-global-route lane-route lane-gds lane-routed-picture lane-views lane-picture lane-early lane-equivalence

lane-synth: $(LANE_NETLIST)

lane-place: $(LANE_PLACED)

lane-cts: $(LANE_CLOCKED)

lane-global-route: $(LANE_GLOBAL_ROUTED)

lane-route: $(LANE_ROUTED)

lane-gds: $(LANE_GDS)

lane-routed-picture: $(LANE_ROUTED_PICTURE)

lane-views: $(LANE_VIEWS)/spb_lane.lef $(LANE_VIEWS)/spb_lane_ss.lib $(LANE_VIEWS)/spb_lane_tt.lib $(LANE_VIEWS)/spb_lane_ff.lib

lane-picture: $(LANE_PICTURE)

lane-early: $(LANE_PLACED)
	signoff run signoff/$(LANE_CONFIG).toml --early $(LANE_BUILD)/9_detail_place.def --out $(BUILD)/signoff_lane_early

# The proof holds scan_en at 0, as the functional mode does, and leaves out
# the scan outputs, because the chains are stitched after synthesis.
LANE_EQUIVALENCE_CONSTANTS := scan_en=0

lane-equivalence: $(LANE_ROUTED)
	$(call equivalence,$(LANE_BUILD)/equivalence,spb_lane,$(LANE_BUILD)/14_finish.v,$(LANE_SYNTH)/hints,clk ring_clk,$(LANE_EQUIVALENCE_CONSTANTS),scan_out,$(LANE_SS_LIBS) $(LANE_MACRO_LIB),$(LANE_RTL))

# The routed lane may keep no router DRC marker, unrouted net or negative
# slack at SS or FF that signoff/pending does not list.
lane-routed-check: $(LANE_ROUTED)
	python3 scripts/routed_check.py --level spb_lane --drc $(LANE_BUILD)/reports/13_detail_route_drc.rpt \
	  --routing $(LANE_BUILD)/reports/14_finish_routing.txt --corners $(LANE_BUILD)/reports/14_finish/corners.txt

.PHONY: lane-routed-check

# HOLD SPLIT
# The hold cells of a lane database by class, and the hold checks below the
# repair's target by cause. HOLD_DB names the database (by default the
# routed lane), HOLD_OUT the folder for the reports. The target is the
# margin that the lane's hold repair aims at.
LANE_HOLD_TARGET ?= 10
LANE_HOLD_DB = $(abspath $(or $(HOLD_DB),$(LANE_ROUTED)))
LANE_HOLD_OUT = $(or $(HOLD_OUT),$(LANE_BUILD)/hold_split/$(basename $(notdir $(LANE_HOLD_DB))))

.PHONY: lane-hold-split

lane-hold-split:
	@mkdir -p $(LANE_HOLD_OUT)
	@$(call layout,scripts/hold_split.tcl,$(LANE_ROUTE_SETTINGS) HOLD_DB=$(LANE_HOLD_DB) HOLD_OUT=$(LANE_HOLD_OUT) HOLD_TARGET=$(LANE_HOLD_TARGET)) \
	  > $(LANE_HOLD_OUT)/hold_split.log 2>&1 || { tail -20 $(LANE_HOLD_OUT)/hold_split.log; exit 1; }
	@cat $(LANE_HOLD_OUT)/hold_split.txt
