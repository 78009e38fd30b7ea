SHELL := /bin/bash
.DEFAULT_GOAL := help

FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_HOME ?= /opt/signoff
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
BUILD := build

include tools/flow.mk
-include tools/sim.mk
include flow/lane.mk
-include flow/top.mk

.PHONY: help clean FORCE
FORCE:

help:
	@echo "lane-synth     synthesis of spb_lane"
	@echo "lane-place     spb_lane from floorplan to detailed placement"
	@echo "lane-views     abstract LEF and SS, TT and FF Liberty of spb_lane"
	@echo "lane-picture   picture of the placed spb_lane"
	@echo "lane-early     sign-off's early checks on the placed spb_lane"
	@echo "lane-equivalence   equivalence of the last spb_lane netlist with the RTL"
	@echo "clean          remove every build result"

clean:
	rm -rf $(BUILD)/*
