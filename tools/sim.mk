# SIMULATION
# Every command line that calls the simulators: the testbench of each level
# in Verilator and in Poppy, the lane at other column counts, and the
# four-state reset check.

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
SIM_BUILD := $(BUILD)/sim
SIM_SEED ?= 1
SIM_JOBS ?= 4
SIM_PERIOD_NS := 0.714

design_list = $(shell python3 -c 'import json; d = json.load(open("designs/$(1).json")); print(" ".join($(2)))')

SIM_LANE_RTL := $(call design_list,spb_lane,d["files"])
SIM_LANE_BENCH := $(call design_list,spb_lane,d["bench"]["files"])
SIM_TOP_RTL := $(call design_list,spb_top,d["files"])
SIM_TOP_BENCH := $(call design_list,spb_top,d["bench"]["files"])
SIM_RAM_MODEL := models/fakeram_256x64.sv
SIM_BENCH_INCLUDES := $(wildcard tb/*.svh)

# KIT CELL MODELS
# The clock gate's cell is copied from the kit at run time, renamed to the
# LVT cell that the RTL names, with its timing checks taken out.
SIM_KIT_SEQ := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_CELLS := $(SIM_BUILD)/kit/clock_gate_cell.v

$(SIM_CELLS): $(SIM_KIT_SEQ)
	@mkdir -p $(@D)
	{ echo '`timescale 1ns/1ps'; \
	  awk '/^primitive altos_latch /{ if (!done) copy = 1 } copy { print } /^endprimitive/{ if (copy) { copy = 0; done = 1 } }' $<; \
	  awk '/^module ICGx1_ASAP7_75t_R /{ cell = 1 } cell && /specify/{ skip = 1 } cell && !skip && !/wire delayed_/{ print } cell && /endspecify/{ skip = 0 } /^endmodule/{ cell = 0 }' $< \
	    | sed -e 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' -e 's/delayed_//g'; } > $@

# VERILATOR
# Registers and memories start from random values (+verilator+rand+reset+2).
SIM_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY \
  --x-initial unique --x-assign unique -j $(SIM_JOBS)
SIM_VERILATOR_RUN := +verilator+rand+reset+2 +verilator+seed+$(SIM_SEED)

$(SIM_BUILD)/lane/bench: $(SIM_CELLS) $(SIM_RAM_MODEL) $(SIM_LANE_RTL) $(SIM_LANE_BENCH) $(SIM_BENCH_INCLUDES)
	@mkdir -p $(SIM_BUILD)/lane/obj
	$(SIM_VERILATOR) --top-module spb_lane_tb -Mdir $(SIM_BUILD)/lane/obj -o ../bench $(filter-out %.svh,$^) > $(SIM_BUILD)/lane.build.log 2>&1 \
	  || { tail -20 $(SIM_BUILD)/lane.build.log; exit 1; }

$(SIM_BUILD)/top/bench: $(SIM_CELLS) $(SIM_RAM_MODEL) $(SIM_TOP_RTL) $(SIM_TOP_BENCH) $(SIM_BENCH_INCLUDES)
	@mkdir -p $(SIM_BUILD)/top/obj
	$(SIM_VERILATOR) --top-module spb_top_tb -Mdir $(SIM_BUILD)/top/obj -o ../bench $(filter-out %.svh,$^) > $(SIM_BUILD)/top.build.log 2>&1 \
	  || { tail -20 $(SIM_BUILD)/top.build.log; exit 1; }

# Runs every plusargs entry of a design's bench and prints each verdict.
# $(1) design, $(2) command before the plusargs, $(3) log folder
define sim_runs
	@mkdir -p $(3); failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  start=$$(date +%s%N); \
	  $(2) $$args +period_ns=$(SIM_PERIOD_NS) > $(3)/$$name.log 2>&1; \
	  seconds=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  if grep -q '^BENCH PASS$$' $(3)/$$name.log && ! grep -q '^BENCH FAIL$$\|%Error\|^ERROR' $(3)/$$name.log; \
	  then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-24s %-5s %4d.%d s  %s\n' "$$name" $$verdict $$((seconds / 10)) $$((seconds % 10)) "$$(grep -h '^FIGURE' $(3)/$$name.log | tr '\n' ' ')"; \
	done < <(python3 -c 'import json; print("\n".join(json.load(open("designs/$(1).json"))["bench"]["plusargs"]))'); \
	exit $$failed
endef

.PHONY: sim-lane sim-top sim-lane-fourstate sim-top-fourstate sim-columns sim-reset

sim-lane: $(SIM_BUILD)/lane/bench
	$(call sim_runs,spb_lane,$< $(SIM_VERILATOR_RUN),$(SIM_BUILD)/lane/runs)

sim-top: $(SIM_BUILD)/top/bench
	$(call sim_runs,spb_top,$< $(SIM_VERILATOR_RUN),$(SIM_BUILD)/top/runs)

# POPPY
# The design under test starts in two states from random values; the rest
# of the bench stays in four states.
SIM_POPPY_RANDOM := --two-state=random:$(SIM_SEED)

$(SIM_BUILD)/%.f: designs/%.json $(SIM_CELLS)
	@mkdir -p $(@D)
	python3 -c 'import json; d = json.load(open("$<")); print("\n".join(["$(SIM_CELLS)", "$(SIM_RAM_MODEL)"] + d["files"] + d["bench"]["files"]))' > $@

sim-lane-fourstate: $(SIM_BUILD)/spb_lane.f
	$(call sim_runs,spb_lane,poppy sim -f $< --top spb_lane_tb --seed $(SIM_SEED) $(SIM_POPPY_RANDOM) --two-state-module spb_lane,$(SIM_BUILD)/lane/poppy)

sim-top-fourstate: $(SIM_BUILD)/spb_top.f
	$(call sim_runs,spb_top,poppy sim -f $< --top spb_top_tb --seed $(SIM_SEED) $(SIM_POPPY_RANDOM) --two-state-module spb_top,$(SIM_BUILD)/top/poppy)

# LANE AT OTHER COLUMN COUNTS
# The harness sets the lane's column count, which the signed-off bench may
# not. The RAM model's one-access-per-edge assertion stays live.
SIM_COLUMNS ?= 32 16
SIM_COLUMNS_TESTS := +test=back_to_back +test=gaps +test=coefficients +test=workload

sim-columns: $(SIM_CELLS)
	@mkdir -p $(SIM_BUILD)/columns; failed=0; \
	for columns in $(SIM_COLUMNS); do \
	  for args in $(SIM_COLUMNS_TESTS); do \
	    log=$(SIM_BUILD)/columns/c$$columns.$${args#+test=}.log; \
	    poppy sim $(SIM_CELLS) $(SIM_RAM_MODEL) $(SIM_LANE_RTL) tb/spb_model.sv tb/spb_lane_bench.sv tests/cases/spb_lane_columns_tb.sv \
	      --top spb_lane_columns_tb -G COLUMNS=$$columns --seed $(SIM_SEED) $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	    if grep -q '^BENCH PASS$$' $$log && ! grep -q '^BENCH FAIL$$\|rror' $$log; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	    printf 'columns %-3s %-20s %s  %s\n' $$columns $${args#+test=} $$verdict "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	  done; \
	done; exit $$failed

# FOUR-STATE RESET
# From an all-unknown start, no control output is unknown after the resets.
sim-reset: $(SIM_BUILD)/spb_top.f $(SIM_BUILD)/spb_lane.f
	@mkdir -p $(SIM_BUILD)/reset
	poppy sim -f $(SIM_BUILD)/spb_top.f --top spb_top_tb --seed $(SIM_SEED) +test=unknown_start +period_ns=$(SIM_PERIOD_NS) \
	  > $(SIM_BUILD)/reset/top.log 2>&1; grep -h '^ERROR\|^BENCH' $(SIM_BUILD)/reset/top.log; grep -q '^BENCH PASS$$' $(SIM_BUILD)/reset/top.log
	poppy sim -f $(SIM_BUILD)/spb_lane.f --top spb_lane_tb --seed $(SIM_SEED) +test=unknown_start +period_ns=$(SIM_PERIOD_NS) \
	  > $(SIM_BUILD)/reset/lane.log 2>&1; grep -h '^ERROR\|^BENCH' $(SIM_BUILD)/reset/lane.log; grep -q '^BENCH PASS$$' $(SIM_BUILD)/reset/lane.log

# SCAN SHIFT
# The last netlist of each level shifts a random pattern through every
# chain with scan_en high. Cell models are renamed copies of the kit's RVT
# models, made at run time. The expected length and inversion of each chain
# come from a walk of SCAN_*_REFERENCE, which is the simulated netlist
# unless a test gives a damaged copy to simulate. Netlists and the lane's
# chain report are copied first, because the layout runs may rewrite them.
SCAN_BUILD := $(BUILD)/verification/scan
SCAN_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
last_netlist = $(shell ls $(BUILD)/$(1) 2>/dev/null | grep -E '^[0-9]+_[a-z_]+\.v$$' | sort -n | tail -1 | sed 's|^|$(BUILD)/$(1)/|')
SCAN_LANE_NETLIST ?= $(call last_netlist,spb_lane)
SCAN_TOP_NETLIST ?= $(call last_netlist,spb_top)
SCAN_LANE_REFERENCE ?= $(SCAN_LANE_NETLIST)
SCAN_TOP_REFERENCE ?= $(SCAN_TOP_NETLIST)
SCAN_LANE_REPORT ?= $(BUILD)/spb_lane/reports/scan_chains.txt
SCAN_POPPY := poppy sim -nospecify --threads $(SIM_JOBS) --seed $(SIM_SEED)

# $(1) name, $(2) triples of simulated netlist, reference netlist and module
define scan_snapshot
	@mkdir -p $(SCAN_BUILD)/$(1)
	@test -n "$(SCAN_LANE_NETLIST)" || { echo "no netlist of spb_lane"; exit 1; }
	@set -e; set -- $(2); while [ $$# -gt 0 ]; do cp $$1 $(SCAN_BUILD)/$(1)/$$3.v; cp $$2 $(SCAN_BUILD)/$(1)/$$3.reference.v; \
	  echo "$$3: $$1 (reference $$2)"; shift 3; done
	cp $(SCAN_LANE_REPORT) $(SCAN_BUILD)/$(1)/spb_lane.scan_chains.txt
	python3 scripts/cell_models.py --kit $(SCAN_KIT_MODELS) --output $(SCAN_BUILD)/$(1)/cells.v $(SCAN_BUILD)/$(1)/spb_*[a-z].v
endef

# $(1) name, $(2) simulator sources, $(3) bench top
define scan_shift
	@start=$$(date +%s); \
	$(SCAN_POPPY) $(SCAN_BUILD)/$(1)/cells.v $(SIM_RAM_MODEL) $(2) tb/scan_shift_bench.sv tb/$(3).sv --top $(3) \
	  $$(awk 'NR > 1 { printf "+length%d=%d +invert%d=%d ", $$1, $$2, $$1, $$3 }' $(SCAN_BUILD)/$(1)/chains.txt) \
	  > $(SCAN_BUILD)/$(1)/shift.log 2>&1; status=$$?; \
	grep -h '^chain\|^ERROR\|^BENCH\|rror' $(SCAN_BUILD)/$(1)/shift.log | head -40; \
	echo "$(1): shift simulation $$(( $$(date +%s) - start )) s, exit $$status"; \
	test $$status -eq 0 && grep -q '^BENCH PASS$$' $(SCAN_BUILD)/$(1)/shift.log
endef

.PHONY: sim-scan-lane sim-scan-top sim-scan-broken

sim-scan-lane:
	$(call scan_snapshot,lane,$(SCAN_LANE_NETLIST) $(SCAN_LANE_REFERENCE) spb_lane)
	python3 scripts/scan_trace.py --module spb_lane --report $(SCAN_BUILD)/lane/spb_lane.scan_chains.txt \
	  $(SCAN_BUILD)/lane/spb_lane.reference.v > $(SCAN_BUILD)/lane/chains.txt
	$(call scan_shift,lane,$(SCAN_BUILD)/lane/spb_lane.v,spb_lane_scan_tb)

sim-scan-top:
	@test -n "$(SCAN_TOP_NETLIST)" || { echo "no netlist of spb_top"; exit 1; }
	$(call scan_snapshot,top,$(SCAN_LANE_NETLIST) $(SCAN_LANE_REFERENCE) spb_lane $(SCAN_TOP_NETLIST) $(SCAN_TOP_REFERENCE) spb_top)
	python3 scripts/scan_trace.py --module spb_lane --report $(SCAN_BUILD)/top/spb_lane.scan_chains.txt \
	  $(SCAN_BUILD)/top/spb_lane.reference.v > /dev/null
	python3 scripts/scan_trace.py --module spb_top --macro spb_lane $(SCAN_BUILD)/top/spb_lane.reference.v \
	  $(SCAN_BUILD)/top/spb_top.reference.v > $(SCAN_BUILD)/top/chains.txt
	$(call scan_shift,top,$(SCAN_BUILD)/top/spb_lane.v $(SCAN_BUILD)/top/spb_top.v,spb_top_scan_tb)

# Two damaged copies of the lane must fail the shift: one with a flop taken
# off its chain, and one with a ring_clk flop moved onto clk.
sim-scan-broken:
	@mkdir -p $(SCAN_BUILD)/broken
	python3 tests/cases/scan_link_broken.py $(SCAN_LANE_NETLIST) $(SCAN_BUILD)/broken/spb_lane_link.v
	python3 tests/cases/scan_wrong_clock.py $(SCAN_LANE_NETLIST) $(SCAN_BUILD)/broken/spb_lane_clock.v
	@for fault in link clock; do \
	  if $(MAKE) --no-print-directory sim-scan-lane SCAN_BUILD=$(SCAN_BUILD)/broken/$$fault \
	       SCAN_LANE_NETLIST=$(SCAN_BUILD)/broken/spb_lane_$$fault.v SCAN_LANE_REFERENCE=$(SCAN_LANE_NETLIST); \
	  then echo "the lane with a broken $$fault passed"; exit 1; else echo "the lane with a broken $$fault failed, as it must"; fi; \
	done
