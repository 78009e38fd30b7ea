# HAND-OFF
# Every view of both levels in one folder, HANDOFF/VERSION/LEVEL/: release
# 1.1 under build/release-1.1/handoff/release-1.1, and with RELEASE=1.0
# release 1.0 frozen and ECO'd under build/handoff. The frozen top is
# given with the frozen lane's views, the ECO'd top with the ECO'd lane's.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
ifeq ($(RELEASE),1.1)
HANDOFF_VERSIONS := release-1.1
HANDOFF_LEVELS := lane-gds lane-views top-gds
else
HANDOFF_VERSIONS := frozen eco
HANDOFF_LEVELS := lane-gds lane-views lane-eco lane-eco-views top-gds top-eco
endif

# Routed database, stage name and extraction rules of each level.
handoff_lane_dir = $(if $(filter eco,$(1)),$(LANE_ECO_BUILD),$(LANE_BUILD))
handoff_top_dir = $(if $(filter eco,$(1)),$(TOP_ECO_BUILD),$(TOP_BUILD))
handoff_stage = $(if $(filter eco,$(1)),4_finish,14_finish)
handoff_rules = $(if $(filter eco release-1.1,$(1)),$(KIT_UPDATED_RULES),$(KIT_RULES))
handoff_lane_views = $(if $(filter eco,$(1)),$(LANE_ECO_VIEWS),$(LANE_VIEWS))
handoff_lane_gds = $(if $(filter eco,$(1)),$(LANE_ECO_GDS),$(LANE_GDS))
handoff_top_gds = $(if $(filter eco,$(1)),$(TOP_ECO_GDS),$(TOP_GDS))
handoff_top_odb = $(if $(filter eco,$(1)),$(TOP_ECO_FINAL),$(TOP_FINAL))
handoff_lane_odb = $(if $(filter eco,$(1)),$(LANE_ECO_ROUTED),$(LANE_ROUTED))

# $(call handoff_version,VERSION)
define handoff_version

# Parasitics by OpenRCX, as sign-off extracts. The kit has one set of rules
# for every corner, so each corner's file holds the same extraction.
$(HANDOFF)/work/$(1)/spb_lane.spef: $(call handoff_lane_odb,$(1)) $(KIT_SUMMARY) FORCE
	@mkdir -p $$(@D)
	@scripts/stage.sh $$@ $(HANDOFF)/logs/$(1)_spb_lane_rcx.log $(call handoff_lane_dir,$(1))/$(call handoff_stage,$(1)).def $(KIT_LANE_LEFS) \
	  $(call handoff_rules,$(1)) $(KIT_BUILD)/via_resistance.tcl scripts/kit_update_rcx.tcl -- \
	  env KIT_LEFS='$(KIT_LANE_LEFS)' KIT_DEF=$(call handoff_lane_dir,$(1))/$(call handoff_stage,$(1)).def KIT_VIAS=$(KIT_BUILD)/via_resistance.tcl \
	  KIT_RULES=$(call handoff_rules,$(1)) KIT_SPEF=$$@ openroad -no_splash -exit -threads $(FLOW_THREADS) scripts/kit_update_rcx.tcl

$(HANDOFF)/work/$(1)/spb_top.spef: $(call handoff_top_odb,$(1)) $(KIT_SUMMARY) FORCE
	@mkdir -p $$(@D)
	@scripts/stage.sh $$@ $(HANDOFF)/logs/$(1)_spb_top_rcx.log $(call handoff_top_dir,$(1))/$(call handoff_stage,$(1)).def \
	  $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(call handoff_lane_views,$(1))/spb_lane.lef \
	  $(call handoff_rules,$(1)) $(KIT_BUILD)/via_resistance.tcl scripts/kit_update_rcx.tcl -- \
	  env KIT_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(call handoff_lane_views,$(1))/spb_lane.lef' \
	  KIT_DEF=$(call handoff_top_dir,$(1))/$(call handoff_stage,$(1)).def KIT_VIAS=$(KIT_BUILD)/via_resistance.tcl \
	  KIT_RULES=$(call handoff_rules,$(1)) KIT_SPEF=$$@ openroad -no_splash -exit -threads $(FLOW_THREADS) scripts/kit_update_rcx.tcl

# The top's abstract and its timing views, one corner a session, from the
# SDC without the driving cell. The abstract blocks the whole bounding box,
# so its obstructions are cut to the L before it is handed over, leaving
# the notch to the chip.
$(HANDOFF)/work/$(1)/spb_top.lef: $(call handoff_top_odb,$(1)) FORCE
	@mkdir -p $$(@D)
	@scripts/stage.sh $$@ $(HANDOFF)/logs/$(1)_spb_top_lef.log $(call handoff_top_odb,$(1)).sum flow/handoff/abstract.tcl -- \
	  $$(call layout,flow/handoff/abstract.tcl,$$(TOP_LAYOUT_SETTINGS) ADDITIONAL_LEFS=$(call handoff_lane_views,$(1))/spb_lane.lef \
	    HANDOFF_ODB=$(call handoff_top_odb,$(1)) HANDOFF_LEF=$$@)

$(HANDOFF)/work/$(1)/spb_top.view.sdc: $(TOP_FUNC_SDC) FORCE
	@mkdir -p $$(@D)
	@grep -v set_driving_cell $(TOP_FUNC_SDC) > $$@

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_view,$(1),$(corner))))
endef

# $(call handoff_top_view,VERSION,CORNER)
define handoff_top_view
$(HANDOFF)/work/$(1)/spb_top_$(2).lib: $(HANDOFF)/work/$(1)/spb_top.spef $(HANDOFF)/work/$(1)/spb_top.view.sdc FORCE
	@scripts/stage.sh $$@ $(HANDOFF)/logs/$(1)_spb_top_$(2).log $(call handoff_top_odb,$(1)).sum $(HANDOFF)/work/$(1)/spb_top.spef.sum \
	  $(HANDOFF)/work/$(1)/spb_top.view.sdc $(call handoff_lane_views,$(1))/spb_lane_$(2).lib flow/handoff/timing_view.tcl -- \
	  $$(call layout,flow/handoff/timing_view.tcl,$$(TOP_LAYOUT_SETTINGS) ADDITIONAL_LEFS=$(call handoff_lane_views,$(1))/spb_lane.lef \
	    LIB_FILES='$$(call lvt_libs,$(shell echo $(2) | tr a-z A-Z)) $$(call slvt_logic_libs,$(shell echo $(2) | tr a-z A-Z))' \
	    ADDITIONAL_LIBS=$(call handoff_lane_views,$(1))/spb_lane_$(2).lib SDC_FILE=$(HANDOFF)/work/$(1)/spb_top.view.sdc \
	    HANDOFF_ODB=$(call handoff_top_odb,$(1)) HANDOFF_SPEF=$(HANDOFF)/work/$(1)/spb_top.spef \
	    HANDOFF_NAME=spb_top_$(2) HANDOFF_LIB=$$@)
endef

$(foreach version,$(HANDOFF_VERSIONS),$(eval $(call handoff_version,$(version))))

# $(call handoff_copy,VERSION)
define handoff_copy
	@set -e; lane=$(HANDOFF)/$(1)/spb_lane; top=$(HANDOFF)/$(1)/spb_top; work=$(HANDOFF)/work/$(1); \
	rm -rf $$lane $$top; mkdir -p $$lane $$top; \
	cp $(call handoff_lane_gds,$(1)) $$lane/spb_lane.gds; \
	cp $(call handoff_lane_views,$(1))/spb_lane.lef $$lane/spb_lane.lef; \
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(call handoff_lane_views,$(1))/spb_lane_$$corner.lib $$lane/spb_lane_$$corner.lib; \
	  cp $$work/spb_lane.spef $$lane/spb_lane_$$corner.spef; \
	  cp $$work/spb_top.spef $$top/spb_top_$$corner.spef; \
	  cp $$work/spb_top_$$corner.lib $$top/spb_top_$$corner.lib; \
	done; \
	cp $(call handoff_lane_dir,$(1))/$(call handoff_stage,$(1)).v $$lane/spb_lane.v; \
	cp $(call handoff_lane_dir,$(1))/$(call handoff_stage,$(1)).def $$lane/spb_lane.def; \
	cp $(call handoff_lane_odb,$(1)) $$lane/spb_lane.odb; \
	cp $(LANE_FUNC_SDC) $$lane/spb_lane.func.sdc; cp $(LANE_SHIFT_SDC) $$lane/spb_lane.shift.sdc; \
	cp $(call handoff_top_gds,$(1)) $$top/spb_top.gds; \
	python3 scripts/lef_outline.py --def $(call handoff_top_dir,$(1))/$(call handoff_stage,$(1)).def --lef $$work/spb_top.lef --out $$top/spb_top.lef; \
	cp $(call handoff_top_dir,$(1))/$(call handoff_stage,$(1)).v $$top/spb_top.v; \
	cp $(call handoff_top_dir,$(1))/$(call handoff_stage,$(1)).def $$top/spb_top.def; \
	cp $(call handoff_top_odb,$(1)) $$top/spb_top.odb; \
	cp $(TOP_FUNC_SDC) $$top/spb_top.func.sdc; cp $(TOP_SHIFT_SDC) $$top/spb_top.shift.sdc
endef

HANDOFF_BUILT := $(foreach version,$(HANDOFF_VERSIONS),$(HANDOFF)/work/$(version)/spb_lane.spef $(HANDOFF)/work/$(version)/spb_top.spef \
  $(HANDOFF)/work/$(version)/spb_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/work/$(version)/spb_top_$(corner).lib))

.PHONY: handoff

handoff: $(HANDOFF_LEVELS) $(HANDOFF_BUILT)
ifeq ($(RELEASE),1.1)
	$(call handoff_copy,release-1.1)
else
	$(call handoff_copy,frozen)
	$(call handoff_copy,eco)
endif
	@for version in $(HANDOFF_VERSIONS); do for level in spb_lane spb_top; do \
	  echo "$$version/$$level: $$(ls $(HANDOFF)/$$version/$$level | tr '\n' ' ')"; done; done
