# MEASUREMENTS
# Power by group, hold cells by class and clock insertion of a routed lane
# and top, read from a finished build and its sign-off runs. Nothing here
# builds a stage: each folder and stage is named by a variable, so a
# release build elsewhere is measured the same way, for example
#   make measure MEASURE_BUILD=build/release-1.1 MEASURE_STAGE=14_finish \
#     MEASURE_LANE_DIR=build/release-1.1/spb_lane MEASURE_TOP_DIR=build/release-1.1/spb_top \
#     MEASURE_LANE_SIGNOFF=build/release-1.1/signoff/spb_lane_1_1 MEASURE_TOP_SIGNOFF=build/release-1.1/signoff/spb_top_1_1
MEASURE_BUILD ?= $(BUILD)
MEASURE_STAGE ?= 4_finish
MEASURE_LANE_DIR ?= $(MEASURE_BUILD)/spb_lane_eco
MEASURE_TOP_DIR ?= $(MEASURE_BUILD)/spb_top_eco
MEASURE_LANE_STAGE ?= $(MEASURE_STAGE)
MEASURE_TOP_STAGE ?= $(MEASURE_STAGE)
MEASURE_LANE_VIEWS ?= $(MEASURE_LANE_DIR)/views
MEASURE_LANE_SIGNOFF ?= $(MEASURE_BUILD)/signoff/spb_lane_eco
MEASURE_TOP_SIGNOFF ?= $(MEASURE_BUILD)/signoff/spb_top_eco
MEASURE_LIMITS ?= signoff/spb_lane.limits.toml
MEASURE_OUT ?= $(BUILD)/measure/$(notdir $(abspath $(MEASURE_BUILD)))

MEASURE_LANE_NETLIST = $(MEASURE_LANE_DIR)/$(MEASURE_LANE_STAGE).v
MEASURE_TOP_NETLIST = $(MEASURE_TOP_DIR)/$(MEASURE_TOP_STAGE).v
MEASURE_LANE_SPEF = $(MEASURE_LANE_DIR)/$(MEASURE_LANE_STAGE).spef
MEASURE_TOP_SPEF = $(MEASURE_TOP_DIR)/$(MEASURE_TOP_STAGE).spef

.PHONY: measure measure-power measure-hold measure-insertion measure-bad

measure: measure-power measure-hold measure-insertion

# POWER BY GROUP
# The top counts each lane with the power of the lane's own sign-off run.
# $(call power_groups,INSTANCES,REPORT,NETLIST,OUT,MORE)
power_groups = python3 scripts/power_groups.py --instances $(1) --report $(2) --netlist $(3) \
  --limits $(MEASURE_LIMITS) --out $(4) $(5)

.PHONY: measure-power-lane measure-power-top

measure-power: measure-power-lane measure-power-top

measure-power-lane:
	@mkdir -p $(MEASURE_OUT)
	@$(call power_groups,$(MEASURE_LANE_SIGNOFF)/power/instances.tsv,$(MEASURE_LANE_SIGNOFF)/report.json,$(MEASURE_LANE_NETLIST),$(MEASURE_OUT)/power_lane.txt)

measure-power-top:
	@mkdir -p $(MEASURE_OUT)
	@$(call power_groups,$(MEASURE_TOP_SIGNOFF)/power/instances.tsv,$(MEASURE_TOP_SIGNOFF)/report.json,$(MEASURE_TOP_NETLIST),$(MEASURE_OUT)/power_top.txt,--block spb_lane=$(MEASURE_LANE_SIGNOFF)/report.json)

# HOLD CELLS
# The hold split of each level, on the routed database, with the top timed
# against the lane views that it was built with. The block counts eight
# lanes and the top.
.PHONY: measure-hold-lane measure-hold-top

# $(call hold_total,FOLDER)
hold_total = lane=$$(sed -n 's/^\([0-9][0-9]*\) cells named hold<N>.*/\1/p' $(1)/hold_lane/hold_split.txt); \
  top=$$(sed -n 's/^\([0-9][0-9]*\) cells named hold<N>.*/\1/p' $(1)/hold_top/hold_split.txt); \
  if [ -z "$$lane" ] || [ -z "$$top" ]; then echo "FAIL hold cells: no count in a hold split of $(1)" >&2; exit 1; fi; \
  echo "hold cells: lane $$lane (x8), top $$top, block $$((8 * lane + top))"

measure-hold: measure-hold-lane measure-hold-top
	@$(call hold_total,$(MEASURE_OUT))

measure-hold-lane:
	@$(MAKE) --no-print-directory lane-hold-split HOLD_DB=$(abspath $(MEASURE_LANE_DIR)/$(MEASURE_LANE_STAGE).odb) HOLD_OUT=$(MEASURE_OUT)/hold_lane

measure-hold-top:
	@$(MAKE) --no-print-directory top-hold-split HOLD_DB=$(abspath $(MEASURE_TOP_DIR)/$(MEASURE_TOP_STAGE).odb) HOLD_OUT=$(MEASURE_OUT)/hold_top \
	  LANE_VIEWS=$(MEASURE_LANE_VIEWS)

# CLOCK INSERTION
# Each level at SS and FF in the functional mode, one corner a session.
# $(call clock_insertion,DESIGN,CORNER,LIBS,NETLIST,SPEF,SDC,OUT)
clock_insertion = env INSERTION_DESIGN=$(1) INSERTION_CORNER=$(2) INSERTION_LIBS='$(3)' INSERTION_NETLIST=$(4) \
  INSERTION_SPEF=$(5) INSERTION_SDC=$(6) INSERTION_OUT=$(7) \
  sta -no_splash -exit -threads $(FLOW_THREADS) scripts/clock_insertion.tcl

MEASURE_CORNERS := SS FF
MEASURE_LANE_LIBS_SS := $(call lvt_libs,SS) $(LANE_MACRO_LIB)
MEASURE_LANE_LIBS_FF := $(call lvt_libs,FF) $(LANE_MACRO_LIB)
MEASURE_TOP_LIBS_SS = $(call lvt_libs,SS) $(call slvt_logic_libs,SS) $(MEASURE_LANE_VIEWS)/spb_lane_ss.lib
MEASURE_TOP_LIBS_FF = $(call lvt_libs,FF) $(call slvt_logic_libs,FF) $(MEASURE_LANE_VIEWS)/spb_lane_ff.lib

measure-insertion: $(addprefix measure-insertion-lane-,$(MEASURE_CORNERS)) $(addprefix measure-insertion-top-,$(MEASURE_CORNERS))

measure-insertion-lane-%: FORCE
	@mkdir -p $(MEASURE_OUT)
	@$(call clock_insertion,spb_lane,$*,$(MEASURE_LANE_LIBS_$*),$(MEASURE_LANE_NETLIST),$(MEASURE_LANE_SPEF),$(LANE_FUNC_SDC),$(MEASURE_OUT)/insertion_lane_$*.txt) \
	  > $(MEASURE_OUT)/insertion_lane_$*.log 2>&1; \
	  status=$$?; grep -h '^insertion\|^FAIL' $(MEASURE_OUT)/insertion_lane_$*.log || tail -5 $(MEASURE_OUT)/insertion_lane_$*.log; exit $$status

measure-insertion-top-%: FORCE
	@mkdir -p $(MEASURE_OUT)
	@$(call clock_insertion,spb_top,$*,$(MEASURE_TOP_LIBS_$*),$(MEASURE_TOP_NETLIST),$(MEASURE_TOP_SPEF),$(TOP_FUNC_SDC),$(MEASURE_OUT)/insertion_top_$*.txt) \
	  > $(MEASURE_OUT)/insertion_top_$*.log 2>&1; \
	  status=$$?; grep -h '^insertion\|^FAIL' $(MEASURE_OUT)/insertion_top_$*.log || tail -5 $(MEASURE_OUT)/insertion_top_$*.log; exit $$status

# BAD INPUTS
# Each measurement must fail on a faulty input: a cut instances.tsv, a
# power value that is not a number, a report without its power figures, a
# hold split without its count, a missing database and constraints with no
# clock. The insertion case reads the lane of MEASURE_BUILD.
MEASURE_CASES := tests/cases/measure
MEASURE_BAD := $(BUILD)/measure/bad

# $(call expect_failure,NAME,MESSAGE,COMMAND)
expect_failure = if $(3) > $(MEASURE_BAD)/$(1).log 2>&1; then \
    echo "FAIL $(1): the measurement passed a faulty input" >&2; exit 1; \
  elif ! grep -q '$(2)' $(MEASURE_BAD)/$(1).log; then \
    tail -5 $(MEASURE_BAD)/$(1).log; echo "FAIL $(1): failed, but not with '$(2)'" >&2; exit 1; \
  else echo "$(1): failed as it must ($$(grep -m1 '$(2)' $(MEASURE_BAD)/$(1).log))"; fi

measure-bad:
	@mkdir -p $(MEASURE_BAD)
	@$(call expect_failure,power-truncated,tsv:4: 3 fields,$(call power_groups,$(MEASURE_CASES)/instances_truncated.tsv,$(MEASURE_LANE_SIGNOFF)/report.json,$(MEASURE_LANE_NETLIST),$(MEASURE_BAD)/power.txt))
	@$(call expect_failure,power-unparsed,unparsed line,$(call power_groups,$(MEASURE_CASES)/instances_unparsed.tsv,$(MEASURE_LANE_SIGNOFF)/report.json,$(MEASURE_LANE_NETLIST),$(MEASURE_BAD)/power.txt))
	@$(call expect_failure,power-no-figures,figures lack,$(call power_groups,$(MEASURE_CASES)/instances_short.tsv,$(MEASURE_CASES)/report_no_power.json,$(MEASURE_LANE_NETLIST),$(MEASURE_BAD)/power.txt))
	@$(call expect_failure,power-rows-missing,have no power row,$(call power_groups,$(MEASURE_CASES)/instances_short.tsv,$(MEASURE_LANE_SIGNOFF)/report.json,$(MEASURE_LANE_NETLIST),$(MEASURE_BAD)/power.txt))
	@$(call expect_failure,hold-no-count,no count in a hold split,( $(call hold_total,$(MEASURE_CASES)/hold_no_count) ))
	@$(call expect_failure,hold-no-database,no database,$(MAKE) --no-print-directory lane-hold-split HOLD_DB=$(abspath $(MEASURE_CASES))/missing.odb HOLD_OUT=$(MEASURE_BAD)/hold)
	@$(call expect_failure,insertion-no-spef,no file,env INSERTION_DESIGN=spb_lane INSERTION_CORNER=SS INSERTION_LIBS='$(MEASURE_LANE_LIBS_SS)' INSERTION_NETLIST=$(MEASURE_LANE_NETLIST) \
	  INSERTION_SPEF=$(MEASURE_CASES)/missing.spef INSERTION_SDC=$(LANE_FUNC_SDC) INSERTION_OUT=$(MEASURE_BAD)/insertion.txt sta -no_splash -exit scripts/clock_insertion.tcl)
	@$(call expect_failure,insertion-no-clock,defines no clock,$(call clock_insertion,spb_lane,SS,$(MEASURE_LANE_LIBS_SS),$(MEASURE_LANE_NETLIST),$(MEASURE_LANE_SPEF),$(MEASURE_CASES)/no_clock.sdc,$(MEASURE_BAD)/insertion.txt))
