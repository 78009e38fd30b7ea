LANE_BUILD := $(BUILD)/spb_lane
LANE_SYNTH := $(LANE_BUILD)/synth
LANE_LOGS := $(LANE_BUILD)/logs
LANE_VIEWS := $(LANE_BUILD)/views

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

# SOURCES
LANE_RTL := rtl/spb_lane.sv rtl/lane_input.sv rtl/slot_control.sv rtl/bin_diff.sv rtl/coef_bank.sv \
  rtl/unfold_array.sv rtl/unfold_norm.sv rtl/spectrum_acc.sv rtl/spectrum_ram.sv rtl/lane_output.sv \
  rtl/ring_node.sv rtl/ring_bridge.sv rtl/clock_gate.sv rtl/sync_cell.sv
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
  REPORTS_DIR=$(LANE_BUILD)/reports

LANE_STAGES := 1_floorplan 2_macros 3_pins 4_grid 5_scan_swap 6_global_place 7_scan_stitch 8_repair 9_detail_place
LANE_COMMON_TCL := flow/common/flow.tcl flow/common/scan.tcl

# $(call lane_stage,STAGE,PREVIOUS_TARGET,MORE_INPUTS)
define lane_stage
$(LANE_BUILD)/$(1).odb: $(2) FORCE
	@scripts/stage.sh $$@ $(LANE_LOGS)/$(1).log $(2).sum flow/lane/$(1).tcl $(LANE_COMMON_TCL) $(LANE_FUNC_SDC) $(3) -- \
	  $$(call layout,flow/lane/$(1).tcl,$$(LANE_LAYOUT_SETTINGS))
endef

$(eval $(call lane_stage,1_floorplan,$(LANE_NETLIST)))
$(foreach i,2 3 4 5 6 7 8,$(eval $(call lane_stage,$(word $(i),$(LANE_STAGES)),$(LANE_BUILD)/$(word $(shell expr $(i) - 1),$(LANE_STAGES)).odb)))
$(eval $(call lane_stage,9_detail_place,$(LANE_BUILD)/8_repair.odb,flow/lane/report.tcl))

LANE_PLACED := $(LANE_BUILD)/9_detail_place.odb

# VIEWS
# Each Liberty view comes from a session with its corner alone, and from
# constraints without the driving cell, which would else be counted into
# every arc of the model.
$(LANE_VIEWS)/spb_lane.sdc: FORCE
	@mkdir -p $(@D)
	@grep -v set_driving_cell $(LANE_FUNC_SDC) > $@

$(LANE_VIEWS)/spb_lane.lef: $(LANE_PLACED) FORCE
	@scripts/stage.sh $@ $(LANE_LOGS)/views_lef.log $(LANE_PLACED).sum flow/lane/abstract.tcl $(LANE_COMMON_TCL) -- \
	  $(call layout,flow/lane/abstract.tcl,$(LANE_LAYOUT_SETTINGS) VIEWS_DIR=$(LANE_VIEWS))

# $(call lane_view,CORNER,LIBRARY_CORNER)
define lane_view
$(LANE_VIEWS)/spb_lane_$(1).lib: $(LANE_PLACED) $(LANE_VIEWS)/spb_lane.sdc FORCE
	@scripts/stage.sh $$@ $(LANE_LOGS)/views_$(1).log $(LANE_PLACED).sum $(LANE_VIEWS)/spb_lane.sdc flow/lane/views.tcl $(LANE_COMMON_TCL) -- \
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

# TARGETS
.PHONY: lane-synth lane-place lane-views lane-picture lane-early lane-equivalence

lane-synth: $(LANE_NETLIST)

lane-place: $(LANE_PLACED)

lane-views: $(LANE_VIEWS)/spb_lane.lef $(LANE_VIEWS)/spb_lane_ss.lib $(LANE_VIEWS)/spb_lane_tt.lib $(LANE_VIEWS)/spb_lane_ff.lib

lane-picture: $(LANE_PICTURE)

lane-early: $(LANE_PLACED)
	signoff run signoff/spb_lane.toml --early $(LANE_BUILD)/9_detail_place.def --out $(BUILD)/signoff_lane_early

# The proof holds scan_en at 0, as the functional mode does, and leaves out
# the scan outputs, because the chains are stitched after synthesis.
LANE_EQUIVALENCE_CONSTANTS := scan_en=0

lane-equivalence: $(LANE_PLACED)
	$(call equivalence,$(LANE_BUILD)/equivalence,spb_lane,$(LANE_BUILD)/9_detail_place.v,$(LANE_SYNTH)/hints,clk ring_clk,$(LANE_EQUIVALENCE_CONSTANTS),scan_out,$(LANE_SS_LIBS) $(LANE_MACRO_LIB),$(LANE_RTL))
