# OWN TARGET CHECKS
# Targets of the specification that sign-off does not measure, on the last
# netlist of each level: the SLVT share of cells, no SLVT flop, latch or
# clock gate, and the count of instances that the kit update bans.
CHECK_BUILD := $(BUILD)/verification/checks
CHECK_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
check_last_netlist = $(shell ls $(BUILD)/$(1) 2>/dev/null | grep -E '^[0-9]+_[a-z_]+\.v$$' | sort -n | tail -1 | sed 's|^|$(BUILD)/$(1)/|')
CHECK_LANE_NETLIST ?= $(call check_last_netlist,spb_lane)
CHECK_TOP_NETLIST ?= $(call check_last_netlist,spb_top)

# The frozen netlists keep the banned cells. The ECO'd ones are held to
# none by check-vt-eco.
CHECK_MAX_BANNED ?=

vt_check = python3 scripts/vt_check.py --liberty-dir $(CHECK_LIBERTY) --level $(1) \
  $(if $(CHECK_MAX_BANNED),--max-banned $(CHECK_MAX_BANNED)) $(2)

.PHONY: check-vt check-vt-lane check-vt-top check-vt-broken

check-vt: check-vt-lane check-vt-top

check-vt-lane:
	@test -n "$(CHECK_LANE_NETLIST)" || { echo "no netlist of spb_lane"; exit 1; }
	@$(call vt_check,spb_lane,$(CHECK_LANE_NETLIST))

check-vt-top:
	@test -n "$(CHECK_TOP_NETLIST)" || { echo "no netlist of spb_top"; exit 1; }
	@$(call vt_check,spb_top,$(CHECK_TOP_NETLIST))

# Two copies of the lane must fail: one with 30% SLVT cells, and one with
# a single SLVT scan flop and a single SLVT clock gate.
check-vt-broken:
	@mkdir -p $(CHECK_BUILD)
	@for percent in 30 0; do \
	  python3 tests/cases/vt_swapped.py --percent $$percent $(CHECK_LANE_NETLIST) $(CHECK_BUILD)/spb_lane_slvt$$percent.v; \
	  if $(call vt_check,spb_lane,$(CHECK_BUILD)/spb_lane_slvt$$percent.v); \
	  then echo "the copy with $$percent% SLVT passed"; exit 1; else echo "the copy with $$percent% SLVT failed, as it must"; fi; \
	done

# The routed-level check must fail on reports with a router marker, unrouted
# nets and negative slack that no pending row lists.
.PHONY: check-routed-bad
check-routed-bad:
	@if python3 scripts/routed_check.py --level spb_lane --drc tests/cases/routed/drc.rpt \
	  --routing tests/cases/routed/routing.txt --corners tests/cases/routed/corners.txt \
	  --pending tests/cases/routed/pending; \
	then echo "the routed check passed faulty reports"; exit 1; else echo "the routed check failed faulty reports, as it must"; fi

# The routed top, held like the lane: the router's markers after the fill,
# unrouted nets and the worst slack at SS and FF.
.PHONY: top-routed-check
top-routed-check: $(TOP_FINAL)
	python3 scripts/routed_check.py --level spb_top --drc $(TOP_BUILD)/reports/final_drc.rpt \
	  --routing $(TOP_BUILD)/reports/final_routing.txt --corners $(TOP_BUILD)/reports/final.txt
