KIT_LOGS := $(KIT_BUILD)/logs

# UPDATE
# The kit's cell lists, layer RC and extraction rules are read at build
# time and the update is applied to copies under build/.
KIT_SCALE := M1-M3=1.12 M4-M7=1.08
KIT_SCALE_ARGUMENTS := $(addprefix --scale ,$(KIT_SCALE))
KIT_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
KIT_LIBERTY := $(sort $(wildcard $(LIB_DIR)/*.lib $(LIB_DIR)/*.lib.gz))
KIT_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
KIT_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
KIT_BANNED := $(KIT_BUILD)/banned_cells.txt
KIT_UPDATED_RULES := $(KIT_BUILD)/rcx_patterns.rules

$(KIT_SUMMARY): FORCE
	@scripts/stage.sh $@ $(KIT_LOGS)/derive.log scripts/kit_update.py $(PLATFORM_DIR)/setRC.tcl $(KIT_RULES) $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_LIBERTY) -- \
	  python3 scripts/kit_update.py derive --platform-dir $(PLATFORM_DIR) --tech-lef $(KIT_TECH_LEF) \
	  $(addprefix --cell-lef ,$(KIT_CELL_LEFS)) $(KIT_SCALE_ARGUMENTS) \
	  --expect-weakest 30 --expect-stronger 12 --out $(KIT_BUILD)
	@cat $@

# The rules must be refused when their layer count, a line or a table's
# length is not what the script knows. The copies are made here from the
# kit's own file.
KIT_BAD := $(KIT_BUILD)/bad

.PHONY: kit-update kit-update-bad

kit-update: $(KIT_SUMMARY)

kit-update-bad:
	@mkdir -p $(KIT_BAD)
	@sed 's/^LayerCount 10$$/LayerCount 11/' $(KIT_RULES) > $(KIT_BAD)/layer_count.rules
	@sed '0,/^END DIST$$/s//END DIST\nMetal 1 SIDEWALL 0/' $(KIT_RULES) > $(KIT_BAD)/unknown_line.rules
	@sed '0,/^DIST count 12 width/s/^DIST count 12 width/DIST count 13 width/' $(KIT_RULES) > $(KIT_BAD)/short_table.rules
	@for case in layer_count unknown_line short_table; do \
	  cmp -s $(KIT_RULES) $(KIT_BAD)/$$case.rules && { echo "the $$case copy equals the kit's rules" >&2; exit 1; }; \
	  if python3 scripts/kit_update.py rules --rules $(KIT_BAD)/$$case.rules --tech-lef $(KIT_TECH_LEF) $(KIT_SCALE_ARGUMENTS) \
	    --out $(KIT_BAD)/$$case > $(KIT_BAD)/$$case.log 2>&1; \
	  then echo "the rules with a faulty $$case were accepted" >&2; exit 1; \
	  else echo "refused $$case: $$(tail -1 $(KIT_BAD)/$$case.log)"; fi; \
	done

# FROZEN DESIGN
# The update is measured on the routed lane and top as the frozen flow
# builds them, or on a copy of them in KIT_FROZEN (with the sign-off
# command's outputs in its signoff folder), which is only read.
KIT_FROZEN ?=
ifeq ($(KIT_FROZEN),)
KIT_LANE := $(LANE_BUILD)
KIT_TOP := $(TOP_BUILD)
KIT_SIGNOFF := $(SIGNOFF_OUT)
KIT_FROZEN_TARGETS := $(LANE_ROUTED) $(TOP_FINAL) lane-views
else
KIT_LANE := $(KIT_FROZEN)/spb_lane
KIT_TOP := $(KIT_FROZEN)/spb_top
KIT_SIGNOFF := $(KIT_FROZEN)/signoff
KIT_FROZEN_TARGETS :=
endif
KIT_LANE_VIEWS := $(KIT_LANE)/views

# EXTRACTION
# Each level is extracted with the kit's rules and with the updated ones,
# by OpenRCX on the DEF as sign-off extracts it, and by the layout tool on
# its database, whose own extraction the ECO will repair against.
KIT_SPEF := $(KIT_BUILD)/spef
KIT_LANE_LEFS := $(KIT_TECH_LEF) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
KIT_TOP_LEFS := $(KIT_TECH_LEF) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LANE_VIEWS)/spb_lane.lef
kit_rules = $(if $(filter kit,$(1)),$(KIT_RULES),$(KIT_UPDATED_RULES))

# $(call kit_extraction,LEVEL,DIRECTORY,LEFS,RULES)
define kit_extraction
$(KIT_SPEF)/$(1)_$(4)_rcx.spef: $(KIT_SUMMARY) $(KIT_FROZEN_TARGETS) FORCE
	@scripts/stage.sh $$@ $(KIT_LOGS)/$(1)_$(4)_rcx.log $(2)/14_finish.def $(3) $(call kit_rules,$(4)) $(KIT_BUILD)/via_resistance.tcl scripts/kit_update_rcx.tcl -- \
	  env KIT_LEFS='$(3)' KIT_DEF=$(2)/14_finish.def KIT_VIAS=$(KIT_BUILD)/via_resistance.tcl KIT_RULES=$(call kit_rules,$(4)) KIT_SPEF=$$@ \
	  openroad -no_splash -exit -threads $(FLOW_THREADS) scripts/kit_update_rcx.tcl

$(KIT_SPEF)/$(1)_$(4)_layout.spef: $(KIT_SUMMARY) $(KIT_FROZEN_TARGETS) FORCE
	@scripts/stage.sh $$@ $(KIT_LOGS)/$(1)_$(4)_layout.log $(2)/14_finish.odb $(call kit_rules,$(4)) scripts/kit_update_extract.tcl -- \
	  $$(call layout,scripts/kit_update_extract.tcl,KIT_ODB=$(2)/14_finish.odb KIT_RULES=$(call kit_rules,$(4)) KIT_SPEF=$$@)
endef

$(foreach rules,kit updated,$(eval $(call kit_extraction,spb_lane,$(KIT_LANE),$(KIT_LANE_LEFS),$(rules))))
$(foreach rules,kit updated,$(eval $(call kit_extraction,spb_top,$(KIT_TOP),$(KIT_TOP_LEFS),$(rules))))

# Each updated extraction must grow the nets on M1 to M3 alone by 12%,
# the others by 8% to 12%, and leave every resistance.
# $(call kit_spef_check,LEVEL,DIRECTORY,EXTRACTION)
define kit_spef_check
$(KIT_SPEF)/$(1)_$(3)_check.txt: $(KIT_SPEF)/$(1)_kit_$(3).spef $(KIT_SPEF)/$(1)_updated_$(3).spef FORCE
	@python3 scripts/kit_update.py spef --label '$(1), $(3) extraction' --kit $(KIT_SPEF)/$(1)_kit_$(3).spef \
	  --updated $(KIT_SPEF)/$(1)_updated_$(3).spef --def $(2)/14_finish.def $(KIT_SCALE_ARGUMENTS) --out $$@
endef

$(foreach extraction,rcx layout,$(eval $(call kit_spef_check,spb_lane,$(KIT_LANE),$(extraction))))
$(foreach extraction,rcx layout,$(eval $(call kit_spef_check,spb_top,$(KIT_TOP),$(extraction))))
KIT_SPEF_CHECKS := $(foreach level,spb_lane spb_top,$(foreach extraction,rcx layout,$(KIT_SPEF)/$(level)_$(extraction)_check.txt))

# The check must fail when the updated extraction is the kit's own.
.PHONY: kit-update-spef-bad
kit-update-spef-bad: $(KIT_SPEF)/spb_lane_kit_rcx.spef
	@mkdir -p $(KIT_BAD)
	@if python3 scripts/kit_update.py spef --label 'kit against kit' --kit $< --updated $< --def $(KIT_LANE)/14_finish.def \
	  $(KIT_SCALE_ARGUMENTS) --out $(KIT_BAD)/spef_check.txt > /dev/null; \
	then echo "the parasitics check passed an unchanged extraction" >&2; exit 1; \
	else grep FAIL $(KIT_BAD)/spef_check.txt; echo "the parasitics check failed an unchanged extraction, as it must"; fi

# TIMING
# Every level, mode, corner, set of rules and extraction is timed in a
# session of its own. The top alone takes the frozen lane's views, so its
# updated figures hold the top's wires alone; flat timing holds both.
KIT_TIMING := $(KIT_BUILD)/timing
kit_corner_libs = $(call lvt_libs,$(1)) $(if $(filter spb_lane,$(2)),,$(call slvt_logic_libs,$(1))) \
  $(if $(filter top,$(2)),$(KIT_LANE_VIEWS)/spb_lane_$(shell echo $(1) | tr A-Z a-z).lib,$(LANE_MACRO_LIB))

# $(call kit_timing,LEVEL,MODE,CORNER,RULES,EXTRACTION)
define kit_timing
$(KIT_TIMING)/$(1)_$(2)_$(3)_$(4)_$(5).summary.tsv: $(KIT_SUMMARY) \
  $(if $(filter lane,$(1)),$(KIT_SPEF)/spb_lane_$(4)_$(5).spef,$(KIT_SPEF)/spb_top_$(4)_$(5).spef) \
  $(if $(filter flat,$(1)),$(KIT_SPEF)/spb_lane_$(4)_$(5).spef) FORCE
	@scripts/stage.sh $$@ $(KIT_LOGS)/timing_$(1)_$(2)_$(3)_$(4)_$(5).log $$(filter %.spef,$$^) $(KIT_BANNED) \
	  $(if $(filter lane,$(1)),,$(KIT_TOP)/14_finish.v) $(KIT_LANE)/14_finish.v $(if $(filter top,$(1)),$(KIT_LANE_VIEWS)/spb_lane_$(shell echo $(3) | tr A-Z a-z).lib) \
	  constraints/$(if $(filter lane,$(1)),spb_lane,spb_top).$(2).sdc scripts/kit_update_timing.tcl -- \
	  $$(call layout,scripts/kit_update_timing.tcl,KIT_LEVEL=$(1) KIT_MODE=$(2) KIT_CORNER=$(3) KIT_RULES_NAME=$(4) KIT_EXTRACTION=$(5) \
	    KIT_LIBS='$(call kit_corner_libs,$(3),$(if $(filter lane,$(1)),spb_lane,$(1)))' \
	    KIT_TOP=$(if $(filter lane,$(1)),spb_lane,spb_top) \
	    KIT_NETLIST=$(if $(filter lane,$(1)),$(KIT_LANE),$(KIT_TOP))/14_finish.v KIT_LANE_NETLIST=$(KIT_LANE)/14_finish.v \
	    KIT_SPEF=$(KIT_SPEF)/$(if $(filter lane,$(1)),spb_lane,spb_top)_$(4)_$(5).spef KIT_LANE_SPEF=$(KIT_SPEF)/spb_lane_$(4)_$(5).spef \
	    KIT_SDC=constraints/$(if $(filter lane,$(1)),spb_lane,spb_top).$(2).sdc KIT_BANNED=$(KIT_BANNED) \
	    KIT_OUT=$(KIT_TIMING)/$(1)_$(2)_$(3)_$(4)_$(5))
endef

KIT_CASES := $(foreach level,lane top flat,$(foreach mode,func shift,$(foreach corner,SS FF,$(foreach rules,kit updated,\
  $(foreach extraction,rcx layout,$(level)_$(mode)_$(corner)_$(rules)_$(extraction))))))
kit_case_word = $(word $(2),$(subst _, ,$(1)))
$(foreach case,$(KIT_CASES),$(eval $(call kit_timing,$(call kit_case_word,$(case),1),$(call kit_case_word,$(case),2),$(call kit_case_word,$(case),3),$(call kit_case_word,$(case),4),$(call kit_case_word,$(case),5))))
KIT_TIMING_RESULTS := $(addprefix $(KIT_TIMING)/,$(addsuffix .summary.tsv,$(KIT_CASES)))

# FLAT CHECK
# The project's flat timing runs unchanged, in the timer that it is
# written for, on the sign-off extraction of both sets of rules. Each run
# takes some ten minutes. Its FAIL is a result here; only a run that ends
# without PASS or FAIL stops make.
KIT_FLAT := $(KIT_BUILD)/flat

# $(call kit_flat,MODE,CORNER,RULES)
define kit_flat
$(KIT_FLAT)/$(3)/$(1)_$(2).log: $(KIT_SPEF)/spb_top_$(3)_rcx.spef $(KIT_SPEF)/spb_lane_$(3)_rcx.spef FORCE
	@scripts/stage.sh $$@ $(KIT_LOGS)/flat_$(3)_$(1)_$(2).log $$(filter %.spef,$$^) $(KIT_TOP)/14_finish.v $(KIT_LANE)/14_finish.v \
	  constraints/spb_top.$(1).sdc scripts/flat_timing.tcl -- \
	  sh -c "env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS='$(call kit_corner_libs,$(2),flat)' \
	    FLAT_SDC=constraints/spb_top.$(1).sdc FLAT_OUT=$$(@D) \
	    FLAT_TOP_NETLIST=$(KIT_TOP)/14_finish.v FLAT_TOP_SPEF=$(KIT_SPEF)/spb_top_$(3)_rcx.spef \
	    FLAT_LANE_NETLIST=$(KIT_LANE)/14_finish.v FLAT_LANE_SPEF=$(KIT_SPEF)/spb_lane_$(3)_rcx.spef \
	    sta -no_splash -exit scripts/flat_timing.tcl > $$@.run 2>&1; grep -h '^PASS\|^FAIL' $$@.run > $$@"
	@cat $$@
endef

$(foreach rules,kit updated,$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call kit_flat,$(mode),$(corner),$(rules))))))
KIT_FLAT_RESULTS := $(foreach rules,kit updated,$(foreach mode,func shift,$(foreach corner,SS FF,$(KIT_FLAT)/$(rules)/$(mode)_$(corner).log)))

# MEASUREMENT
KIT_MEASURED := $(KIT_BUILD)/measured.txt

.PHONY: kit-update-measure

kit-update-measure: $(KIT_SPEF_CHECKS) $(KIT_TIMING_RESULTS) $(KIT_FLAT_RESULTS)
	@python3 scripts/kit_update.py report --timing $(KIT_TIMING) --flat $(KIT_FLAT) --spef-checks $(KIT_SPEF_CHECKS) \
	  --functions $(KIT_BUILD)/xp33_functions.csv --banned $(KIT_BANNED) \
	  --netlist spb_lane=$(KIT_LANE)/14_finish.v --netlist spb_top=$(KIT_TOP)/14_finish.v \
	  --signoff spb_lane=$(KIT_SIGNOFF)/spb_lane/report.json --signoff spb_top=$(KIT_SIGNOFF)/spb_top/report.json \
	  --out $(KIT_MEASURED)
