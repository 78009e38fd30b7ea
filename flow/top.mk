include tools/flow_top.mk

TOP_BUILD := $(BUILD)/spb_top
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_LOGS := $(TOP_BUILD)/logs

# LIBRARIES
# Synthesis maps to LVT alone. Placement may also use SLVT combinational
# cells in repair; flops, latches and clock gates stay LVT because no SLVT
# sequential library is read.
slvt_logic_libs = $(LIB_DIR)/asap7sc7p5t_AO_SLVT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_SLVT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_$(1)_nldm_211120.lib.gz
TOP_SS_LIBS := $(call lvt_libs,SS)
TOP_LAYOUT_LIBS := $(TOP_SS_LIBS) $(call slvt_logic_libs,SS)
TOP_DONT_USE := $(LANE_DONT_USE)
TOP_CLOCK_GATE := $(LANE_CLOCK_GATE)

# LANE VIEWS
# Until the lane's views exist the top is synthesized with the lane as a
# black box; layout needs its LEF.
TOP_LANE_LEF := $(LANE_VIEWS)/spb_lane.lef
TOP_LANE_LIB := $(LANE_VIEWS)/spb_lane_ss.lib
TOP_LANE_TIMING := $(wildcard $(TOP_LANE_LIB))

# SOURCES
TOP_RTL := rtl/spb_top.sv rtl/rec_slice.sv rtl/skid_buffer.sv rtl/spec_merge.sv rtl/merge_stage.sv \
  rtl/spec_slice.sv rtl/ring_top.sv rtl/reset_sync.sv rtl/sync_cell.sv rtl/clock_gate.sv
TOP_BOX_RTL := rtl/spb_lane.sv
TOP_FUNC_SDC := constraints/spb_top.func.sdc
TOP_SHIFT_SDC := constraints/spb_top.shift.sdc

# SYNTHESIS
TOP_NETLIST := $(TOP_SYNTH)/spb_top.v

$(TOP_NETLIST): FORCE
	@scripts/stage.sh $@ $(TOP_LOGS)/synth.log $(TOP_RTL) $(TOP_BOX_RTL) $(TOP_LANE_TIMING) tools/synth.tcl $(TOP_FUNC_SDC) -- \
	  $(call synthesis,$(TOP_SYNTH),spb_top,$(TOP_RTL) $(TOP_BOX_RTL),$(TOP_SS_LIBS) $(TOP_LANE_TIMING),$(TOP_FUNC_SDC),$(TOP_DONT_USE),spb_lane,$(TOP_CLOCK_GATE))
	@grep -h '^cells\|^registers\|^area\|^worst\|^total' $(TOP_SYNTH)/reports/results.txt

# LAYOUT
TOP_LAYOUT_SETTINGS = DESIGN_NAME=spb_top \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  SC_LEF='$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef' \
  ADDITIONAL_LEFS=$(TOP_LANE_LEF) \
  LIB_FILES='$(TOP_LAYOUT_LIBS)' \
  ADDITIONAL_LIBS='$(TOP_LANE_TIMING)' \
  MAKE_TRACKS=$(PLATFORM_DIR)/openRoad/make_tracks.tcl \
  PLACE_SITE=asap7sc7p5t \
  TAP_CELL_NAME=TAPCELL_ASAP7_75t_L \
  DONT_USE_CELLS='$(TOP_DONT_USE)' \
  SCAN_ENABLE_PORTS=scan_en \
  SDC_FILE=$(TOP_FUNC_SDC) \
  SYNTH_NETLIST=$(TOP_NETLIST) \
  RESULTS_DIR=$(TOP_BUILD) \
  REPORTS_DIR=$(TOP_BUILD)/reports

TOP_STAGES := 1_floorplan 2_macros 3_pins 4_grid 5_scan_swap 6_global_place 7_scan_stitch 8_repair 9_detail_place
TOP_COMMON_TCL := flow/common/flow.tcl flow/common/scan.tcl flow/top/top.tcl flow/top/config.tcl flow/top/geometry.tcl flow/top/report.tcl

# $(call top_stage,STAGE,PREVIOUS_TARGET)
define top_stage
$(TOP_BUILD)/$(1).odb: $(2) FORCE
	@scripts/stage.sh $$@ $(TOP_LOGS)/$(1).log $(2).sum $(TOP_LANE_LEF) $(TOP_LANE_TIMING) flow/top/$(1).tcl $(TOP_COMMON_TCL) $(TOP_FUNC_SDC) -- \
	  $$(call layout,flow/top/$(1).tcl,$$(TOP_LAYOUT_SETTINGS))
endef

$(eval $(call top_stage,1_floorplan,$(TOP_NETLIST)))
$(foreach i,2 3 4 5 6 7 8 9,$(eval $(call top_stage,$(word $(i),$(TOP_STAGES)),$(TOP_BUILD)/$(word $(shell expr $(i) - 1),$(TOP_STAGES)).odb)))

TOP_PLACED := $(TOP_BUILD)/9_detail_place.odb

# PICTURE
TOP_PICTURE := $(TOP_BUILD)/spb_top_placed.png

$(TOP_PICTURE): $(TOP_PLACED) FORCE
	@scripts/stage.sh $@ $(TOP_LOGS)/picture.log $(TOP_PLACED).sum flow/common/picture.tcl -- \
	  env QT_QPA_PLATFORM=offscreen $(TOP_LAYOUT_SETTINGS) PICTURE_DEF=$(TOP_BUILD)/9_detail_place.def PICTURE_FILE=$@ \
	  openroad -no_splash -exit -threads $(FLOW_THREADS) flow/common/picture.tcl

# FLOORPLAN CHECK
# Holds the placed lane and top and both levels' settings to the floorplan
# and scan targets. The second target must see the check fail on a copy of
# the top with known faults and on faulty settings.
# $(call top_check,TOP_DEF,SETTINGS)
top_check = env PLATFORM_DIR=$(PLATFORM_DIR) LANE_VIEWS=$(LANE_VIEWS) LANE_NETLIST=$(LANE_NETLIST) \
  LANE_DEF=$(LANE_BUILD)/9_detail_place.def TOP_DEF=$(1) TOP_SETTINGS=$(2) \
  openroad -no_splash -exit -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

TOP_BAD := $(TOP_BUILD)/bad_floorplan

.PHONY: top-synth top-place top-picture top-early top-equivalence top-check-floorplan top-check-floorplan-bad

top-synth: $(TOP_NETLIST)

top-place: $(TOP_PLACED)

top-picture: $(TOP_PICTURE)

top-check-floorplan: $(TOP_PLACED) $(LANE_PLACED)
	$(call top_check,$(TOP_BUILD)/9_detail_place.def,flow/top/config.tcl)

top-check-floorplan-bad: $(TOP_PLACED) $(LANE_PLACED)
	@mkdir -p $(TOP_BAD)
	@env $(TOP_LAYOUT_SETTINGS) PLACED_DEF=$(TOP_BUILD)/9_detail_place.def FAULTY_DEF=$(TOP_BAD)/faulty.def \
	  openroad -no_splash -exit -threads $(FLOW_THREADS) tests/cases/floorplan_faults.tcl > $(TOP_BAD)/faults.log 2>&1
	@if $(call top_check,$(TOP_BAD)/faulty.def,tests/cases/floorplan_faulty_settings.tcl) > $(TOP_BAD)/check.log 2>&1; then \
	  cat $(TOP_BAD)/check.log; echo "check_floorplan passed a faulty top" >&2; exit 1; \
	fi
	@grep '^FAIL' $(TOP_BAD)/check.log
	@for check in 'top lane orientation' 'top channels' 'top keep-outs' 'top pin sides' 'top routing layers' 'top scan'; do \
	  grep -q "^FAIL $$check:" $(TOP_BAD)/check.log || { echo "check_floorplan missed the fault in $$check" >&2; exit 1; }; \
	done
	@echo "check_floorplan failed the faulty top in every faulted check, as it must"

top-early: $(TOP_PLACED)
	signoff run signoff/spb_top.toml --early $(TOP_BUILD)/9_detail_place.def --out $(BUILD)/signoff_top_early

# The lanes' scan inputs and the scan outputs are left out of the proof:
# the chains are stitched after synthesis, and the functional mode holds
# scan_en at 0.
TOP_EQUIVALENCE_CONSTANTS := scan_en: 0
TOP_EQUIVALENCE_NETLIST := $(TOP_BUILD)/equivalence_netlist/spb_top.v

top-equivalence: $(TOP_PLACED)
	@mkdir -p $(dir $(TOP_EQUIVALENCE_NETLIST))
	tclsh scripts/detach_lane_scan.tcl $(TOP_BUILD)/9_detail_place.v $(TOP_EQUIVALENCE_NETLIST)
	$(call top_equivalence,$(TOP_BUILD)/equivalence,spb_top,$(TOP_EQUIVALENCE_NETLIST),$(TOP_SYNTH)/hints,clk ring_clk,$(TOP_EQUIVALENCE_CONSTANTS),scan_out,$(TOP_LAYOUT_LIBS),$(TOP_RTL) $(TOP_BOX_RTL))
