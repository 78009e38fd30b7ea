SHELL := /bin/bash
.DEFAULT_GOAL := help

FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_HOME ?= /opt/signoff
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# RELEASES
# Release 1.1 is built by default, under build/release-1.1. RELEASE=1.0
# builds release 1.0, frozen and ECO'd, under build/ from its own RTL and
# settings. Sign-off reports of both stand under build/signoff.
RELEASE ?= 1.1
ifeq ($(RELEASE),1.0)
BUILD := build
else ifeq ($(RELEASE),1.1)
BUILD := build/release-1.1
else
$(error RELEASE must be 1.0 or 1.1)
endif
SIGNOFF_OUT := build/signoff

# Release 1.1 is measured on its routed stages and held to no banned cell.
ifeq ($(RELEASE),1.1)
MEASURE_STAGE ?= 14_finish
MEASURE_LANE_DIR ?= $(BUILD)/spb_lane
MEASURE_TOP_DIR ?= $(BUILD)/spb_top
MEASURE_LANE_SIGNOFF ?= $(SIGNOFF_OUT)/spb_lane_1_1
MEASURE_TOP_SIGNOFF ?= $(SIGNOFF_OUT)/spb_top_1_1
CHECK_MAX_BANNED ?= 0
VIEWS_DIR ?= $(BUILD)/handoff/release-1.1
endif

# Each level's sign-off configuration for the early checks.
LANE_CONFIG := $(if $(filter 1.1,$(RELEASE)),spb_lane_1_1,spb_lane)
TOP_CONFIG := $(if $(filter 1.1,$(RELEASE)),spb_top_1_1,spb_top)
KIT_BUILD := build/kit_update
KIT_SUMMARY := $(KIT_BUILD)/summary.txt

include tools/flow.mk
include tools/sim.mk
include flow/lane.mk
include flow/top.mk
include flow/kit_update.mk
include flow/eco.mk
include flow/handoff.mk
include scripts/checks.mk
include scripts/measure.mk
include scripts/views_check.mk

.PHONY: help clean FORCE
FORCE:

help:
	@echo "lane-synth          synthesis of spb_lane"
	@echo "lane-place          spb_lane from floorplan to detailed placement"
	@echo "lane-views          abstract LEF and SS, TT and FF Liberty of spb_lane"
	@echo "lane-picture        picture of the placed spb_lane"
	@echo "lane-early          sign-off's early checks on the placed spb_lane"
	@echo "lane-equivalence    equivalence of the last spb_lane netlist with the RTL"
	@echo "top-synth           synthesis of spb_top with the lanes as macros"
	@echo "top-place           spb_top from floorplan to detailed placement"
	@echo "top-picture         picture of the placed spb_top"
	@echo "top-early           sign-off's early checks on the placed spb_top"
	@echo "top-equivalence     equivalence of the last spb_top netlist with the RTL"
	@echo "top-check-floorplan floorplan and scan targets of both levels"
	@echo "top-port-paths      worst record port paths of each lane at SS and FF (PORT_PATHS_DB=database)"
	@echo "top-check-floorplan-bad  the same check on a faulty layout, which must fail"
	@echo "sim-lane, sim-top   each level's bench from random register values"
	@echo "sim-lane-fourstate, sim-top-fourstate  the benches in four states"
	@echo "sim-columns         the lane at 32 and 16 columns outside the signed-off bench"
	@echo "sim-reset           four-state check that no control output is unknown after reset"
	@echo "sim-scan-lane, sim-scan-top  scan shift through every chain"
	@echo "check-vt            SLVT share and the kit update's banned cells"
	@echo "lane-route, top-final  both levels through detailed routing and fill"
	@echo "lane-gds, top-gds   merged GDS of each level"
	@echo "lane-routed-check   no router marker, unrouted net or negative slack unless pending"
	@echo "lane-hold-split, top-hold-split  hold cells by class and hold misses by cause (HOLD_DB=database)"
	@echo "lane-eco, top-eco   the kit update's ECO of each level, to GDS"
	@echo "lane-eco-views      abstract LEF and SS, TT and FF Liberty of the ECO'd spb_lane"
	@echo "check-vt-eco        SLVT share and no banned instance in the ECO'd netlists"
	@echo "check-banned-frozen-bad  the banned count on the frozen netlists, which must fail"
	@echo "handoff             every view of both levels, frozen and ECO'd, under build/handoff"
	@echo "release             make signoff with the sign-off command's release bars (--release)"
	@echo "signoff             release 1.1 to GDS, the sign-off command on both levels, own checks,"
	@echo "                    equivalence, and release 1.0 rebuilt and compared byte for byte"
	@echo "signoff-1.0, release-1.0  the same for release 1.0, frozen and ECO'd"
	@echo "release-1.0-rebuild-check release 1.0's databases against the hashes of its release build"
	@echo "measure             power by group, hold cells by class and clock insertion of both levels"
	@echo "RELEASE=1.0         any target for release 1.0 (under build/); 1.1 (under build/release-1.1) by default"
	@echo "kit-update          banned cells, layer RC and extraction rules of the kit update"
	@echo "kit-update-bad      the update refuses extraction rules it cannot read"
	@echo "kit-update-measure  the frozen lane and top timed with the kit's and the updated capacitance"
	@echo "                    (KIT_FROZEN=DIR reads a routed copy in DIR instead of building one)"
	@echo "clean               remove every build result"

clean:
	rm -rf $(BUILD)/*

# SIGN-OFF
# Rebuilds the release's levels to GDS, runs the sign-off command on each
# of its configurations, and then the project's own checks of what it does
# not measure. Every step runs, and the target fails if any of them failed.
# SIGNOFF_FLAGS passes options to the sign-off command: make release sets
# --release, under which every check runs and no pending row may excuse a
# failure.
#
# Release 1.1 also needs release 1.0's ECO'd top, against which its top is
# held as a drop-in, and shows that release 1.0 still rebuilds byte for
# byte. make signoff-1.0 and make release-1.0 sign off release 1.0, frozen
# and ECO'd, as it was released.
SIGNOFF_FLAGS ?=
ifeq ($(RELEASE),1.1)
SIGNOFF_CONFIGS := spb_lane_1_1 spb_top_1_1
SIGNOFF_BUILDS := lane-gds lane-views top-gds handoff release-1.0-build
SIGNOFF_STEPS := lane-routed-check top-routed-check top-flat-timing top-clock-report top-check-floorplan \
  sim-scan-lane sim-scan-top sim-reset check-vt release-1.0-banned-bad \
  lane-equivalence top-equivalence release-1.0-rebuild-check measure measure-bad \
  top-views-check top-views-check-bad
else
SIGNOFF_CONFIGS := spb_lane spb_top spb_lane_eco spb_top_eco
SIGNOFF_BUILDS := lane-gds lane-views lane-eco lane-eco-views top-gds top-eco
SIGNOFF_STEPS := lane-routed-check top-routed-check top-flat-timing top-clock-report top-check-floorplan \
  sim-scan-lane sim-scan-top sim-reset check-vt \
  lane-eco-routed-check top-eco-routed-check top-eco-flat-timing top-eco-clock-report \
  sim-scan-lane-eco sim-scan-top-eco check-vt-eco check-banned-frozen-bad eco-rebuilds-check \
  lane-equivalence lane-eco-equivalence top-equivalence top-eco-equivalence release-1.0-rebuild-check
endif

.PHONY: signoff release signoff-1.0 release-1.0
signoff: $(SIGNOFF_BUILDS)
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$config || status=1; \
	done; \
	for step in $(SIGNOFF_STEPS); do $(MAKE) --no-print-directory $$step || status=1; done; \
	exit $$status

release:
	@$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

signoff-1.0:
	@$(MAKE) --no-print-directory RELEASE=1.0 signoff

release-1.0:
	@$(MAKE) --no-print-directory RELEASE=1.0 release

# RELEASE 1.0
# Release 1.0's databases, rebuilt at this commit, must equal those of the
# release build byte for byte. The hashes were taken from the clean-clone
# build of runs/release-1.0 (make release-1.0-hashes writes them); the top's
# GDS is left out because it carries the date of its writing.
RELEASE_1_0_HASHES := runs/release-1.0.sha256

.PHONY: release-1.0-build release-1.0-rebuild-check release-1.0-hashes release-1.0-banned-bad
release-1.0-build:
	@$(MAKE) --no-print-directory RELEASE=1.0 lane-gds lane-views lane-eco lane-eco-views top-gds top-eco

release-1.0-rebuild-check: release-1.0-build
	@cd build && sha256sum --check --strict $(CURDIR)/$(RELEASE_1_0_HASHES)

release-1.0-hashes:
	@cd build && sha256sum spb_lane/synth/spb_lane.v spb_lane/14_finish.def spb_lane/14_finish.v spb_lane/spb_lane.gds \
	  spb_lane_eco/4_finish.def spb_lane_eco/4_finish.v spb_lane_eco/spb_lane.gds \
	  spb_top/synth/spb_top.v spb_top/14_finish.def spb_top/14_finish.v spb_top_eco/4_finish.def spb_top_eco/4_finish.v \
	  > $(CURDIR)/$(RELEASE_1_0_HASHES)

# The banned count must fail on release 1.0's frozen netlists.
release-1.0-banned-bad: release-1.0-build
	@$(MAKE) --no-print-directory RELEASE=1.0 check-banned-frozen-bad
