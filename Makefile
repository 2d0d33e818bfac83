# Seginus-VRF build: each level's targets are in flow/NAME.mk

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place-slice

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
PROJECT_DIR := $(CURDIR)
BUILD_DIR := $(PROJECT_DIR)/build

# Slew limit in ps that the blocks' timing views put on each data input
# (flow/common/view_slew_limit.tcl), and the data transitions in ps at which their
# setup and hold constraints are tabled with the derates (flow/common/view_margins.tcl)
export VIEW_INPUT_SLEW := 100
export VIEW_CHECK_SLEWS := 0 25 50 100 150

# Kit and its run-time copies
KIT_DIR := $(FLOW_HOME)/platforms/asap7
PLATFORM_COPY := $(BUILD_DIR)/platform/asap7
MACRO_LEF := $(KIT_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIB := $(BUILD_DIR)/macros/fakeregfile_128x64.lib

# The platform sets DONT_USE_CELLS with '=', so only the command line can add to it.
# DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
	PLATFORM_DIR=$(PLATFORM_COPY) MACRO_LEF=$(MACRO_LEF) MACRO_LIB=$(MACRO_LIB) \
	PROJECT_DIR=$(PROJECT_DIR) 'DONT_USE_CELLS=$(DONT_USE_CELLS)'

# Platform copy: the kit with the clock wire estimate on M5
.PHONY: platform
platform: $(PLATFORM_COPY)/setRC.tcl

$(PLATFORM_COPY)/setRC.tcl: $(KIT_DIR)/setRC.tcl flow/common/clock_wire_rc.tcl
	rm -rf $(PLATFORM_COPY)
	mkdir -p $(PLATFORM_COPY)
	for entry in $(KIT_DIR)/*; do ln -s $$entry $(PLATFORM_COPY)/; done
	rm $(PLATFORM_COPY)/setRC.tcl
	cat $(KIT_DIR)/setRC.tcl flow/common/clock_wire_rc.tcl > $@

# Macro Liberty without power groups and leakage
.PHONY: macro-views
macro-views: $(MACRO_LIB)

$(MACRO_LIB): $(KIT_DIR)/lib/NLDM/fakeregfile_128x64.lib flow/common/strip_liberty_power.tcl
	tclsh flow/common/strip_liberty_power.tcl $< $@

include $(wildcard flow/*.mk)

# The checks of every landing
.PHONY: ci
ci:
	scripts/ci.sh

# Every level from a clean checkout to GDS, sign-off of each and the project's own checks.
# It takes hours and runs outside CI.
.PHONY: signoff
signoff:
	scripts/signoff.sh
