# KIT UPDATE ECO
# The ECO runs on the frozen routed databases, which the frozen flow above
# builds unchanged, and writes its own stages beside them.
LANE_ECO_BUILD := $(BUILD)/spb_lane_eco
LANE_ECO_LOGS := $(LANE_ECO_BUILD)/logs
LANE_ECO_VIEWS := $(LANE_ECO_BUILD)/views
ECO_KIT_FILES := $(KIT_BANNED) $(KIT_BUILD)/xp33_functions.csv $(KIT_BUILD)/layer_rc.tcl $(KIT_UPDATED_RULES)
ECO_KIT_SETTINGS := KIT_BANNED=$(KIT_BANNED) KIT_FUNCTIONS=$(KIT_BUILD)/xp33_functions.csv \
  KIT_LAYER_RC=$(KIT_BUILD)/layer_rc.tcl KIT_RULES=$(KIT_UPDATED_RULES) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
  ECO_REBUILDS=flow/eco/rebuilds.txt

# LANE
LANE_ECO_SETTINGS = $(LANE_ROUTE_SETTINGS) $(ECO_KIT_SETTINGS) \
  RESULTS_DIR=$(LANE_ECO_BUILD) REPORTS_DIR=$(LANE_ECO_BUILD)/reports ECO_START=$(LANE_ROUTED)
LANE_ECO_TCL := flow/eco/eco.tcl flow/eco/rebuilds.txt flow/eco/lane/corners.tcl flow/common/flow.tcl $(LAYOUT_HOOKS) $(LANE_FUNC_SDC)

$(LANE_ECO_BUILD)/1_swap.odb: $(LANE_ROUTED) $(KIT_SUMMARY) FORCE
	@scripts/stage.sh $@ $(LANE_ECO_LOGS)/1_swap.log $(LANE_ROUTED).sum $(ECO_KIT_FILES) flow/eco/lane/1_swap.tcl $(LANE_ECO_TCL) -- \
	  $(call layout,flow/eco/lane/1_swap.tcl,$(LANE_ECO_SETTINGS))

# $(call lane_eco_stage,STAGE,PREVIOUS,MORE_INPUTS)
define lane_eco_stage
$(LANE_ECO_BUILD)/$(1).odb: $(LANE_ECO_BUILD)/$(2).odb FORCE
	@scripts/stage.sh $$@ $(LANE_ECO_LOGS)/$(1).log $(LANE_ECO_BUILD)/$(2).odb.sum $(ECO_KIT_FILES) flow/eco/lane/$(1).tcl $(LANE_ECO_TCL) $(3) -- \
	  $$(call layout,flow/eco/lane/$(1).tcl,$$(LANE_ECO_SETTINGS))
endef

$(eval $(call lane_eco_stage,2_repair,1_swap))
$(eval $(call lane_eco_stage,3_detail_route,2_repair))
$(eval $(call lane_eco_stage,4_finish,3_detail_route,flow/lane/stage_report.tcl flow/lane/report.tcl))

$(LANE_ECO_BUILD)/3_detail_route.odb: private FLOW_THREADS = 8

LANE_ECO_ROUTED := $(LANE_ECO_BUILD)/4_finish.odb

# LANE VIEWS
# Written as the frozen lane's are, one corner a session, from constraints
# without the driving cell.
$(LANE_ECO_VIEWS)/spb_lane.lef: $(LANE_ECO_ROUTED) FORCE
	@scripts/stage.sh $@ $(LANE_ECO_LOGS)/views_lef.log $(LANE_ECO_ROUTED).sum flow/eco/lane/abstract.tcl flow/common/flow.tcl -- \
	  $(call layout,flow/eco/lane/abstract.tcl,$(LANE_ECO_SETTINGS) VIEWS_DIR=$(LANE_ECO_VIEWS))

# $(call lane_eco_view,CORNER,LIBRARY_CORNER)
define lane_eco_view
$(LANE_ECO_VIEWS)/spb_lane_$(1).lib: $(LANE_ECO_ROUTED) $(LANE_VIEWS)/spb_lane.sdc FORCE
	@scripts/stage.sh $$@ $(LANE_ECO_LOGS)/views_$(1).log $(LANE_ECO_ROUTED).sum $(LANE_VIEWS)/spb_lane.sdc flow/eco/lane/views.tcl flow/common/flow.tcl -- \
	  $$(call layout,flow/eco/lane/views.tcl,$$(LANE_ECO_SETTINGS) LIB_FILES='$$(call lvt_libs,$(2))' SDC_FILE=$(LANE_VIEWS)/spb_lane.sdc VIEWS_DIR=$(LANE_ECO_VIEWS) VIEW_CORNER=$(1))
endef

$(eval $(call lane_eco_view,ss,SS))
$(eval $(call lane_eco_view,tt,TT))
$(eval $(call lane_eco_view,ff,FF))

LANE_ECO_VIEW_FILES := $(LANE_ECO_VIEWS)/spb_lane.lef $(LANE_ECO_VIEWS)/spb_lane_ss.lib $(LANE_ECO_VIEWS)/spb_lane_tt.lib $(LANE_ECO_VIEWS)/spb_lane_ff.lib

# GDS
LANE_ECO_GDS := $(LANE_ECO_BUILD)/spb_lane.gds

$(LANE_ECO_GDS): $(LANE_ECO_ROUTED) scripts/merge_gds.py FORCE
	@scripts/stage.sh $@ $(LANE_ECO_LOGS)/gds.log $(LANE_ECO_ROUTED).sum scripts/merge_gds.py -- \
	  $(PYTHON_EXE) scripts/merge_gds.py --def $(LANE_ECO_BUILD)/4_finish.def --top spb_lane \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	  --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	  --allow-empty fakeram_256x64 \
	  --out $@

# CHECKS
# The ECO'd lane is held like the frozen one, and must have no banned
# instance left.
.PHONY: lane-eco lane-eco-views lane-eco-routed-check lane-eco-equivalence

lane-eco: $(LANE_ECO_GDS)

lane-eco-views: $(LANE_ECO_VIEW_FILES)

lane-eco-routed-check: $(LANE_ECO_ROUTED)
	python3 scripts/routed_check.py --level spb_lane_eco --drc $(LANE_ECO_BUILD)/reports/3_detail_route_drc.rpt \
	  --routing $(LANE_ECO_BUILD)/reports/4_finish_routing.txt --corners $(LANE_ECO_BUILD)/reports/4_finish/corners.txt

lane-eco-equivalence: $(LANE_ECO_ROUTED)
	$(call equivalence,$(LANE_ECO_BUILD)/equivalence,spb_lane,$(LANE_ECO_BUILD)/4_finish.v,$(LANE_SYNTH)/hints,clk ring_clk,$(LANE_EQUIVALENCE_CONSTANTS),scan_out,$(LANE_SS_LIBS) $(LANE_MACRO_LIB),$(LANE_RTL))

# TOP
# The frozen top with the ECO'd lane's views in place of the frozen ones.
TOP_ECO_BUILD := $(BUILD)/spb_top_eco
TOP_ECO_LOGS := $(TOP_ECO_BUILD)/logs
TOP_ECO_LANE_FILES := $(LANE_ECO_VIEW_FILES)
TOP_ECO_SETTINGS = $(TOP_LAYOUT_SETTINGS) $(ECO_KIT_SETTINGS) \
  ADDITIONAL_LEFS=$(LANE_ECO_VIEWS)/spb_lane.lef ADDITIONAL_LIBS=$(LANE_ECO_VIEWS)/spb_lane_ss.lib \
  FAST_LIB_FILES='$(TOP_FF_LIBS)' FAST_ADDITIONAL_LIBS=$(LANE_ECO_VIEWS)/spb_lane_ff.lib \
  RESULTS_DIR=$(TOP_ECO_BUILD) REPORTS_DIR=$(TOP_ECO_BUILD)/reports ECO_START=$(TOP_FINAL)
TOP_ECO_TCL := flow/eco/eco.tcl flow/eco/rebuilds.txt flow/eco/top/corners.tcl $(LAYOUT_HOOKS) flow/top/top.tcl flow/top/corners.tcl flow/top/config.tcl \
  flow/top/geometry.tcl flow/common/flow.tcl $(TOP_FUNC_SDC)

# The lane's frozen and ECO'd views come first: reached through the frozen
# top's detailed route, whose thread count its prerequisites inherit, the
# lane would be built again on other threads.
TOP_ECO_FROZEN_LANE := $(LANE_GDS) $(LANE_VIEWS)/spb_lane.lef $(LANE_VIEWS)/spb_lane_ss.lib $(LANE_VIEWS)/spb_lane_tt.lib $(LANE_VIEWS)/spb_lane_ff.lib

$(TOP_ECO_BUILD)/1_swap.odb: $(TOP_ECO_FROZEN_LANE) $(TOP_ECO_LANE_FILES) $(KIT_SUMMARY) $(TOP_FINAL) FORCE
	@scripts/stage.sh $@ $(TOP_ECO_LOGS)/1_swap.log $(TOP_FINAL).sum $(TOP_ECO_LANE_FILES) $(ECO_KIT_FILES) flow/eco/top/1_swap.tcl $(TOP_ECO_TCL) -- \
	  $(call layout,flow/eco/top/1_swap.tcl,$(TOP_ECO_SETTINGS))

# $(call top_eco_stage,STAGE,PREVIOUS)
define top_eco_stage
$(TOP_ECO_BUILD)/$(1).odb: $(TOP_ECO_BUILD)/$(2).odb FORCE
	@scripts/stage.sh $$@ $(TOP_ECO_LOGS)/$(1).log $(TOP_ECO_BUILD)/$(2).odb.sum $(TOP_ECO_LANE_FILES) $(ECO_KIT_FILES) flow/eco/top/$(1).tcl $(TOP_ECO_TCL) -- \
	  $$(call layout,flow/eco/top/$(1).tcl,$$(TOP_ECO_SETTINGS))
endef

$(eval $(call top_eco_stage,2_repair,1_swap))
$(eval $(call top_eco_stage,3_detail_route,2_repair))
$(eval $(call top_eco_stage,4_finish,3_detail_route))

$(TOP_ECO_BUILD)/3_detail_route.odb: private FLOW_THREADS = $(TOP_ROUTE_THREADS)

TOP_ECO_FINAL := $(TOP_ECO_BUILD)/4_finish.odb

# TOP GDS
# As the frozen top's, with the ECO'd lane's GDS and LEF.
TOP_ECO_GDS := $(TOP_ECO_BUILD)/spb_top.gds

$(TOP_ECO_GDS): $(TOP_ECO_FINAL) $(LANE_ECO_GDS) FORCE
	@scripts/stage.sh $@ $(TOP_ECO_LOGS)/gds.log $(TOP_ECO_FINAL).sum $(LANE_ECO_GDS) $(LANE_ECO_VIEWS)/spb_lane.lef flow/top/merge_gds.py -- \
	  env GDS_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_DEF=$(TOP_ECO_BUILD)/4_finish.def GDS_TOP=spb_top GDS_OUT=$@ GDS_ALLOW_EMPTY=fakeram_256x64 \
	  GDS_LEFS='$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(abspath $(LANE_ECO_VIEWS)/spb_lane.lef)' \
	  GDS_CELLS='$(TOP_CELL_GDS) $(LANE_ECO_GDS)' \
	  klayout -zz -r flow/top/merge_gds.py

# TOP CHECKS
# Flat timing and the clock report across the ECO'd levels, with both
# extracted by the updated rules, and the same checks as the frozen top.
TOP_ECO_FLAT := $(TOP_ECO_BUILD)/flat
TOP_ECO_CLOCKS := $(TOP_ECO_BUILD)/clocks

# $(call eco_flat_timing,MODE,CORNER,SDC,OUT)
eco_flat_timing = env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS='$(TOP_FLAT_LIBS_$(2))' FLAT_SDC=$(3) FLAT_OUT=$(4) \
  FLAT_TOP_NETLIST=$(TOP_ECO_BUILD)/4_finish.v FLAT_TOP_SPEF=$(TOP_ECO_BUILD)/4_finish.spef \
  FLAT_LANE_NETLIST=$(LANE_ECO_BUILD)/4_finish.v FLAT_LANE_SPEF=$(LANE_ECO_BUILD)/4_finish.spef \
  sta -no_splash -exit scripts/flat_timing.tcl

.PHONY: top-eco top-eco-route top-eco-flat-timing top-eco-clock-report top-eco-routed-check top-eco-equivalence

top-eco: $(TOP_ECO_GDS)

top-eco-route: $(TOP_ECO_FINAL)

top-eco-flat-timing: $(addprefix top-eco-flat-,$(TOP_FLAT_RUNS))

top-eco-flat-%: $(TOP_ECO_FINAL) FORCE
	@mkdir -p $(TOP_ECO_FLAT)
	@$(call eco_flat_timing,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),constraints/spb_top.$(word 1,$(subst _, ,$*)).sdc,$(TOP_ECO_FLAT)) \
	  > $(TOP_ECO_FLAT)/$*.log 2>&1; status=$$?; grep -h '^PASS\|^FAIL' $(TOP_ECO_FLAT)/$*.log || tail -20 $(TOP_ECO_FLAT)/$*.log; exit $$status

top-eco-clock-report: $(addprefix top-eco-clocks-,$(TOP_FLAT_RUNS))

top-eco-clocks-%: $(TOP_ECO_FINAL) FORCE
	@mkdir -p $(TOP_ECO_CLOCKS)
	@env CLOCK_MODE=$(word 1,$(subst _, ,$*)) CLOCK_CORNER=$(word 2,$(subst _, ,$*)) CLOCK_OUT=$(TOP_ECO_CLOCKS) \
	  CLOCK_LIBS='$(TOP_FLAT_LIBS_$(word 2,$(subst _, ,$*))) $(LANE_ECO_VIEWS)/spb_lane_$(shell echo $(word 2,$(subst _, ,$*)) | tr A-Z a-z).lib' \
	  CLOCK_NETLIST=$(TOP_ECO_BUILD)/4_finish.v CLOCK_SPEF=$(TOP_ECO_BUILD)/4_finish.spef \
	  CLOCK_SDC=constraints/spb_top.$(word 1,$(subst _, ,$*)).sdc \
	  sta -no_splash -exit scripts/clock_report.tcl > $(TOP_ECO_CLOCKS)/$*.log 2>&1 || { tail -20 $(TOP_ECO_CLOCKS)/$*.log; exit 1; }
	@sed -n '3,20p' $(TOP_ECO_CLOCKS)/clocks_$*.txt

top-eco-routed-check: $(TOP_ECO_FINAL)
	python3 scripts/routed_check.py --level spb_top_eco --drc $(TOP_ECO_BUILD)/reports/final_drc.rpt \
	  --routing $(TOP_ECO_BUILD)/reports/final_routing.txt --corners $(TOP_ECO_BUILD)/reports/final.txt

TOP_ECO_EQUIVALENCE_NETLIST := $(TOP_ECO_BUILD)/equivalence_netlist/spb_top.v

top-eco-equivalence: $(TOP_ECO_FINAL)
	@mkdir -p $(dir $(TOP_ECO_EQUIVALENCE_NETLIST))
	tclsh scripts/detach_lane_scan.tcl $(TOP_ECO_BUILD)/4_finish.v $(TOP_ECO_EQUIVALENCE_NETLIST)
	$(call top_equivalence,$(TOP_ECO_BUILD)/equivalence,spb_top,$(TOP_ECO_EQUIVALENCE_NETLIST),$(TOP_SYNTH)/hints,clk ring_clk,$(TOP_EQUIVALENCE_CONSTANTS),scan_out,$(TOP_LAYOUT_LIBS),$(TOP_RTL) $(TOP_BOX_RTL))

# BANNED CELLS AND VT
# The ECO'd netlists may hold no banned instance. The same count must fail
# on the frozen netlists.
.PHONY: check-vt-eco check-banned-frozen-bad

check-vt-eco: $(LANE_ECO_ROUTED) $(TOP_ECO_FINAL)
	python3 scripts/vt_check.py --liberty-dir $(CHECK_LIBERTY) --level spb_lane --max-banned 0 $(LANE_ECO_BUILD)/4_finish.v
	python3 scripts/vt_check.py --liberty-dir $(CHECK_LIBERTY) --level spb_top --max-banned 0 $(TOP_ECO_BUILD)/4_finish.v

check-banned-frozen-bad: $(LANE_ROUTED) $(TOP_FINAL)
	@mkdir -p $(CHECK_BUILD)
	@for netlist in $(LANE_BUILD)/14_finish.v $(TOP_BUILD)/14_finish.v; do \
	  if python3 scripts/vt_check.py --liberty-dir $(CHECK_LIBERTY) --level frozen --max-banned 0 $$netlist > $(CHECK_BUILD)/banned_frozen.log 2>&1; \
	  then echo "the banned count passed the frozen $$netlist" >&2; exit 1; \
	  else grep -i banned $(CHECK_BUILD)/banned_frozen.log | tail -1; echo "the banned count failed the frozen $$netlist, as it must"; fi; \
	done

# SCAN SHIFT
# The ECO keeps every chain's order: hold buffers may join a scan hop, but
# no flop moves between chains, so the frozen lane's chain report holds.
.PHONY: sim-scan-lane-eco sim-scan-top-eco

sim-scan-lane-eco: $(LANE_ECO_ROUTED)
	$(MAKE) --no-print-directory sim-scan-lane SCAN_BUILD=$(BUILD)/verification/scan_eco \
	  SCAN_LANE_NETLIST=$(LANE_ECO_BUILD)/4_finish.v SCAN_LANE_REPORT=$(LANE_BUILD)/reports/scan_chains.txt

sim-scan-top-eco: $(LANE_ECO_ROUTED) $(TOP_ECO_FINAL)
	$(MAKE) --no-print-directory sim-scan-top SCAN_BUILD=$(BUILD)/verification/scan_eco \
	  SCAN_LANE_NETLIST=$(LANE_ECO_BUILD)/4_finish.v SCAN_TOP_NETLIST=$(TOP_ECO_BUILD)/4_finish.v \
	  SCAN_LANE_REPORT=$(LANE_BUILD)/reports/scan_chains.txt

# PICTURES
LANE_ECO_ROUTED_PICTURE := $(LANE_ECO_BUILD)/spb_lane_eco_routed.png
TOP_ECO_ROUTED_PICTURE := $(TOP_ECO_BUILD)/spb_top_eco_routed.png

$(LANE_ECO_ROUTED_PICTURE): $(LANE_ECO_ROUTED) FORCE
	@scripts/stage.sh $@ $(LANE_ECO_LOGS)/routed_picture.log $(LANE_ECO_ROUTED).sum flow/common/picture.tcl -- \
	  env QT_QPA_PLATFORM=offscreen $(LANE_LAYOUT_SETTINGS) PICTURE_DEF=$(LANE_ECO_BUILD)/4_finish.def PICTURE_FILE=$@ \
	  openroad -no_splash -exit -threads $(FLOW_THREADS) flow/common/picture.tcl

$(TOP_ECO_ROUTED_PICTURE): $(TOP_ECO_FINAL) FORCE
	@scripts/stage.sh $@ $(TOP_ECO_LOGS)/routed_picture.log $(TOP_ECO_FINAL).sum flow/common/picture.tcl -- \
	  env QT_QPA_PLATFORM=offscreen $(TOP_LAYOUT_SETTINGS) ADDITIONAL_LEFS=$(LANE_ECO_VIEWS)/spb_lane.lef \
	  PICTURE_DEF=$(TOP_ECO_BUILD)/4_finish.def PICTURE_FILE=$@ \
	  openroad -no_splash -exit -threads $(FLOW_THREADS) flow/common/picture.tcl

.PHONY: eco-routed-pictures
eco-routed-pictures: $(LANE_ECO_ROUTED_PICTURE) $(TOP_ECO_ROUTED_PICTURE)

# REBUILD TABLE
# Each rebuild must have its xp33 cell's truth table. A copy with two
# faulty rows (tests/cases/eco) must fail.
.PHONY: eco-rebuilds-check eco-rebuilds-bad

eco-rebuilds-check:
	python3 scripts/kit_update.py rebuilds --table flow/eco/rebuilds.txt --liberty-dir $(LIB_DIR)

eco-rebuilds-bad:
	@if python3 scripts/kit_update.py rebuilds --table tests/cases/eco/rebuilds_faulty.txt --liberty-dir $(LIB_DIR) > $(BUILD)/eco_rebuilds_bad.log 2>&1; \
	then echo "the rebuild check passed a faulty table" >&2; exit 1; \
	else grep FAIL $(BUILD)/eco_rebuilds_bad.log; echo "the rebuild check failed the faulty table, as it must"; fi
