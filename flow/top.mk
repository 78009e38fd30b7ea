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
# The top is synthesized and laid out with the routed lane's views, which
# make builds first, so that one make from a clean checkout gives the same
# top as a build in steps.
TOP_LANE_LEF := $(LANE_VIEWS)/spb_lane.lef
TOP_LANE_LIB := $(LANE_VIEWS)/spb_lane_ss.lib
TOP_LANE_TIMING := $(TOP_LANE_LIB)

# SOURCES
TOP_RTL := rtl/spb_top.sv rtl/rec_slice.sv rtl/skid_buffer.sv rtl/spec_merge.sv rtl/merge_stage.sv \
  rtl/spec_slice.sv rtl/ring_top.sv rtl/reset_sync.sv rtl/sync_cell.sv rtl/clock_gate.sv
TOP_BOX_RTL := rtl/spb_lane.sv

# Release 1.0's top and record slice, which carried all 128 record bits.
ifeq ($(RELEASE),1.0)
TOP_RTL := $(patsubst rtl/%.sv,rtl/release_1_0/%.sv,$(filter rtl/spb_top.sv rtl/rec_slice.sv,$(TOP_RTL))) \
  $(filter-out rtl/spb_top.sv rtl/rec_slice.sv,$(TOP_RTL))
endif
TOP_FUNC_SDC := constraints/spb_top.func.sdc
TOP_SHIFT_SDC := constraints/spb_top.shift.sdc

# SYNTHESIS
TOP_NETLIST := $(TOP_SYNTH)/spb_top.v

$(TOP_NETLIST): $(TOP_LANE_LIB) $(LANE_VIEWS)/spb_lane_ff.lib $(TOP_LANE_LEF) FORCE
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
  REPORTS_DIR=$(TOP_BUILD)/reports$(if $(RELEASE_LAYOUT_SETTINGS), $(RELEASE_LAYOUT_SETTINGS))

TOP_STAGES := 1_floorplan 2_macros 3_pins 4_grid 5_scan_swap 6_global_place 7_scan_stitch 8_repair 9_detail_place
TOP_COMMON_TCL := flow/common/flow.tcl flow/common/scan.tcl flow/top/scan_chains.tcl flow/top/top.tcl flow/top/config.tcl flow/top/geometry.tcl flow/top/report.tcl

# $(call top_stage,STAGE,PREVIOUS_TARGET)
define top_stage
$(TOP_BUILD)/$(1).odb: $(2) $(RELEASE_LAYOUT_INPUTS) FORCE
	@scripts/stage.sh $$@ $(TOP_LOGS)/$(1).log $(2).sum $(TOP_LANE_LEF) $(TOP_LANE_TIMING) flow/top/$(1).tcl $(TOP_COMMON_TCL) $(TOP_FUNC_SDC) $(RELEASE_LAYOUT_FILES) -- \
	  $$(call layout,flow/top/$(1).tcl,$$(TOP_LAYOUT_SETTINGS))
endef

$(eval $(call top_stage,1_floorplan,$(TOP_NETLIST)))
$(foreach i,2 3 4 5 6 7 8 9,$(eval $(call top_stage,$(word $(i),$(TOP_STAGES)),$(TOP_BUILD)/$(word $(shell expr $(i) - 1),$(TOP_STAGES)).odb)))

TOP_PLACED := $(TOP_BUILD)/9_detail_place.odb

# CLOCK TREE AND ROUTING
# From the tree on, each stage also reads the FF libraries and the lane's
# FF view, and times both corners.
TOP_FF_LIBS := $(call lvt_libs,FF) $(call slvt_logic_libs,FF)
TOP_LANE_FF_LIB := $(LANE_VIEWS)/spb_lane_ff.lib
TOP_CORNER_SETTINGS = FAST_LIB_FILES='$(TOP_FF_LIBS)' FAST_ADDITIONAL_LIBS='$(TOP_LANE_FF_LIB)'
TOP_ROUTE_STAGES := 10_clock_tree 11_tree_repair 12_global_route 13_detail_route 14_finish

# $(call top_route_stage,STAGE,PREVIOUS_TARGET)
define top_route_stage
$(TOP_BUILD)/$(1).odb: $(2) $(RELEASE_LAYOUT_INPUTS) FORCE
	@scripts/stage.sh $$@ $(TOP_LOGS)/$(1).log $(2).sum $(TOP_LANE_LEF) $(TOP_LANE_LIB) $(TOP_LANE_FF_LIB) flow/top/$(1).tcl flow/top/corners.tcl $(TOP_COMMON_TCL) $(TOP_FUNC_SDC) $(RELEASE_LAYOUT_FILES) -- \
	  $$(call layout,flow/top/$(1).tcl,$$(TOP_LAYOUT_SETTINGS) $$(TOP_CORNER_SETTINGS))
endef

$(eval $(call top_route_stage,10_clock_tree,$(TOP_PLACED)))
$(foreach i,2 3 4 5,$(eval $(call top_route_stage,$(word $(i),$(TOP_ROUTE_STAGES)),$(TOP_BUILD)/$(word $(shell expr $(i) - 1),$(TOP_ROUTE_STAGES)).odb)))

# The top's synthesis and its stages up to the detailed route run on the
# router's threads, and the finish on the default. Each target names its
# own count, because a count set on the detailed route alone would pass to
# every prerequisite, the lane's stages too, and rebuild the lane whenever
# make reached it through the top.
TOP_ROUTE_THREADS ?= 8
$(TOP_NETLIST) $(addprefix $(TOP_BUILD)/,$(addsuffix .odb,$(TOP_STAGES) $(filter-out 14_finish,$(TOP_ROUTE_STAGES)))): \
  private FLOW_THREADS = $(TOP_ROUTE_THREADS)

TOP_TREE := $(TOP_BUILD)/11_tree_repair.odb
TOP_ROUTED := $(TOP_BUILD)/13_detail_route.odb
TOP_FINAL := $(TOP_BUILD)/14_finish.odb

# GDS
# The final DEF is streamed with the cells' layouts and the routed lane's
# own GDS, which the lane's flow writes. The SRAM inside the lane has no
# layout in the kit and stays an empty cell, as in the lane's GDS. The DEF
# reader takes a relative LEF path from the DEF's folder and drops a file
# that it cannot find, so every LEF is given with its full path.
TOP_LANE_GDS := $(LANE_BUILD)/spb_lane.gds
TOP_CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
TOP_GDS := $(TOP_BUILD)/spb_top.gds

$(TOP_GDS): $(TOP_FINAL) FORCE
	@scripts/stage.sh $@ $(TOP_LOGS)/gds.log $(TOP_FINAL).sum $(TOP_LANE_GDS) $(TOP_LANE_LEF) flow/top/merge_gds.py -- \
	  env GDS_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_DEF=$(TOP_BUILD)/14_finish.def GDS_TOP=spb_top GDS_OUT=$@ GDS_ALLOW_EMPTY=fakeram_256x64 \
	  GDS_LEFS='$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(abspath $(TOP_LANE_LEF))' \
	  GDS_CELLS='$(TOP_CELL_GDS) $(TOP_LANE_GDS)' \
	  klayout -zz -r flow/top/merge_gds.py

# PICTURE
TOP_PICTURE := $(TOP_BUILD)/spb_top_placed.png

$(TOP_PICTURE): $(TOP_PLACED) FORCE
	@scripts/stage.sh $@ $(TOP_LOGS)/picture.log $(TOP_PLACED).sum flow/common/picture.tcl -- \
	  env QT_QPA_PLATFORM=offscreen $(TOP_LAYOUT_SETTINGS) PICTURE_DEF=$(TOP_BUILD)/9_detail_place.def PICTURE_FILE=$@ \
	  openroad -no_splash -exit -threads $(FLOW_THREADS) flow/common/picture.tcl

TOP_ROUTED_PICTURE := $(TOP_BUILD)/spb_top_routed.png

$(TOP_ROUTED_PICTURE): $(TOP_FINAL) FORCE
	@scripts/stage.sh $@ $(TOP_LOGS)/routed_picture.log $(TOP_FINAL).sum flow/common/picture.tcl -- \
	  env QT_QPA_PLATFORM=offscreen $(TOP_LAYOUT_SETTINGS) PICTURE_DEF=$(TOP_BUILD)/14_finish.def PICTURE_FILE=$@ \
	  openroad -no_splash -exit -threads $(FLOW_THREADS) flow/common/picture.tcl

# FLAT TIMING
# Each mode at SS and FF, with the lanes read from their routed netlist and
# parasitics. Run with -k to see all four.
TOP_FLAT := $(TOP_BUILD)/flat
TOP_FLAT_LIBS_SS := $(TOP_LAYOUT_LIBS) $(LANE_MACRO_LIB)
TOP_FLAT_LIBS_FF := $(TOP_FF_LIBS) $(LANE_MACRO_LIB)
TOP_FLAT_RUNS := func_SS func_FF shift_SS shift_FF

# $(call flat_timing,MODE,CORNER,SDC,OUT)
flat_timing = env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS='$(TOP_FLAT_LIBS_$(2))' FLAT_SDC=$(3) FLAT_OUT=$(4) \
  FLAT_TOP_NETLIST=$(TOP_BUILD)/14_finish.v FLAT_TOP_SPEF=$(TOP_BUILD)/14_finish.spef \
  FLAT_LANE_NETLIST=$(LANE_BUILD)/14_finish.v FLAT_LANE_SPEF=$(LANE_BUILD)/14_finish.spef \
  sta -no_splash -exit scripts/flat_timing.tcl

.PHONY: top-flat-timing top-flat-timing-bad

top-flat-timing: $(addprefix top-flat-,$(TOP_FLAT_RUNS))

top-flat-%: $(TOP_FINAL) FORCE
	@mkdir -p $(TOP_FLAT)
	@$(call flat_timing,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),constraints/spb_top.$(word 1,$(subst _, ,$*)).sdc,$(TOP_FLAT)) \
	  > $(TOP_FLAT)/$*.log 2>&1; status=$$?; grep -h '^PASS\|^FAIL' $(TOP_FLAT)/$*.log || tail -20 $(TOP_FLAT)/$*.log; exit $$status

# The check must fail on a copy of the functional SDC whose core clock is
# 400 ps, which no layout of this design meets.
top-flat-timing-bad: $(TOP_FINAL)
	@mkdir -p $(TOP_FLAT)/bad
	@sed 's/-period 714/-period 400/' constraints/spb_top.func.sdc > $(TOP_FLAT)/bad/spb_top.func.sdc
	@if $(call flat_timing,func,SS,$(TOP_FLAT)/bad/spb_top.func.sdc,$(TOP_FLAT)/bad) > $(TOP_FLAT)/bad/run.log 2>&1; then \
	  tail -5 $(TOP_FLAT)/bad/run.log; echo "flat timing passed a 400 ps clock" >&2; exit 1; \
	fi
	@grep '^FAIL' $(TOP_FLAT)/bad/run.log
	@echo "flat timing failed the 400 ps clock, as it must"

# CLOCK REPORT
# Latency and skew of each clock at the top's registers and the lanes' clock
# pins, and the port registers' distance from the mean arrival.
TOP_CLOCKS := $(TOP_BUILD)/clocks

.PHONY: top-clock-report

top-clock-report: $(addprefix top-clocks-,$(TOP_FLAT_RUNS))

top-clocks-%: $(TOP_FINAL) FORCE
	@mkdir -p $(TOP_CLOCKS)
	@env CLOCK_MODE=$(word 1,$(subst _, ,$*)) CLOCK_CORNER=$(word 2,$(subst _, ,$*)) CLOCK_OUT=$(TOP_CLOCKS) \
	  CLOCK_LIBS='$(TOP_FLAT_LIBS_$(word 2,$(subst _, ,$*))) $(LANE_VIEWS)/spb_lane_$(shell echo $(word 2,$(subst _, ,$*)) | tr A-Z a-z).lib' \
	  CLOCK_NETLIST=$(TOP_BUILD)/14_finish.v CLOCK_SPEF=$(TOP_BUILD)/14_finish.spef \
	  CLOCK_SDC=constraints/spb_top.$(word 1,$(subst _, ,$*)).sdc \
	  sta -no_splash -exit scripts/clock_report.tcl > $(TOP_CLOCKS)/$*.log 2>&1 || { tail -20 $(TOP_CLOCKS)/$*.log; exit 1; }
	@sed -n '3,20p' $(TOP_CLOCKS)/clocks_$*.txt

# PORT PATHS
# The worst record port paths of each lane with their wires, buffers and
# clock arrival, and where each lane's record slices stand. SS and FF are
# each timed alone, from the SPEF beside the database where there is one.
PORT_PATHS_DB ?= $(TOP_FINAL)
PORT_PATH_COUNT ?= 3
PORT_PATHS_OUT = $(dir $(PORT_PATHS_DB))port_paths
PORT_PATHS_STEM = $(PORT_PATHS_OUT)/$(basename $(notdir $(PORT_PATHS_DB)))

.PHONY: top-port-paths

top-port-paths: top-port-paths-ss top-port-paths-ff

top-port-paths-%: FORCE
	@test -f $(PORT_PATHS_DB) || { echo "no database $(PORT_PATHS_DB)" >&2; exit 1; }
	@mkdir -p $(PORT_PATHS_OUT)
	@$(call layout,scripts/port_paths.tcl,$(TOP_LAYOUT_SETTINGS) $(TOP_CORNER_SETTINGS) \
	  PORT_DATABASE=$(PORT_PATHS_DB) PORT_CORNER=$* PORT_PATH_COUNT=$(PORT_PATH_COUNT) PORT_OUT=$(PORT_PATHS_STEM)_$*.txt) \
	  > $(PORT_PATHS_STEM)_$*.log 2>&1 || { tail -20 $(PORT_PATHS_STEM)_$*.log; exit 1; }
	@sed -n '/^SUMMARY/,$$p' $(PORT_PATHS_STEM)_$*.txt

# FLOORPLAN CHECK
# Holds the placed lane and top and both levels' settings to the floorplan
# and scan targets. The second target must see the check fail on a copy of
# the top with known faults and on faulty settings.
# $(call top_check,TOP_DEF,SETTINGS)
top_check = env PLATFORM_DIR=$(PLATFORM_DIR) LANE_VIEWS=$(LANE_VIEWS) LANE_NETLIST=$(LANE_NETLIST) \
  LANE_DEF=$(LANE_BUILD)/9_detail_place.def TOP_DEF=$(1) TOP_SETTINGS=$(2) \
  openroad -no_splash -exit -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

TOP_BAD := $(TOP_BUILD)/bad_floorplan

.PHONY: top-synth top-place top-picture top-early top-equivalence top-check-floorplan top-check-floorplan-bad \
  top-cts top-route top-final top-gds top-routed-picture

top-synth: $(TOP_NETLIST)

top-place: $(TOP_PLACED)

top-cts: $(TOP_TREE)

top-route: $(TOP_ROUTED)

top-final: $(TOP_FINAL)

top-gds: $(TOP_GDS)

top-routed-picture: $(TOP_ROUTED_PICTURE)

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
	signoff run signoff/$(TOP_CONFIG).toml --early $(TOP_BUILD)/9_detail_place.def --out $(BUILD)/signoff_top_early

# The lanes' scan inputs and the scan outputs are left out of the proof:
# the chains are stitched after synthesis, and the functional mode holds
# scan_en at 0.
TOP_EQUIVALENCE_CONSTANTS := scan_en: 0
TOP_EQUIVALENCE_NETLIST := $(TOP_BUILD)/equivalence_netlist/spb_top.v

top-equivalence: $(TOP_FINAL)
	@mkdir -p $(dir $(TOP_EQUIVALENCE_NETLIST))
	tclsh scripts/detach_lane_scan.tcl $(TOP_BUILD)/14_finish.v $(TOP_EQUIVALENCE_NETLIST)
	$(call top_equivalence,$(TOP_BUILD)/equivalence,spb_top,$(TOP_EQUIVALENCE_NETLIST),$(TOP_SYNTH)/hints,clk ring_clk,$(TOP_EQUIVALENCE_CONSTANTS),scan_out,$(TOP_LAYOUT_LIBS),$(TOP_RTL) $(TOP_BOX_RTL))

# HOLD SPLIT
# As for the lane, with the 5 ps margin of the top's hold repair. A top
# database is timed with the lane views in LANE_VIEWS, which must be those
# that it was built with.
TOP_HOLD_TARGET ?= 5
TOP_HOLD_DB = $(abspath $(or $(HOLD_DB),$(TOP_FINAL)))
TOP_HOLD_OUT = $(or $(HOLD_OUT),$(TOP_BUILD)/hold_split/$(basename $(notdir $(TOP_HOLD_DB))))

.PHONY: top-hold-split

top-hold-split:
	@mkdir -p $(TOP_HOLD_OUT)
	@$(call layout,scripts/hold_split.tcl,$(TOP_LAYOUT_SETTINGS) $(TOP_CORNER_SETTINGS) HOLD_DB=$(TOP_HOLD_DB) HOLD_OUT=$(TOP_HOLD_OUT) HOLD_TARGET=$(TOP_HOLD_TARGET)) \
	  > $(TOP_HOLD_OUT)/hold_split.log 2>&1 || { tail -20 $(TOP_HOLD_OUT)/hold_split.log; exit 1; }
	@cat $(TOP_HOLD_OUT)/hold_split.txt
