# vrf_slice targets

SLICE_DIR := $(PROJECT_DIR)/flow/vrf_slice
SLICE_CONFIG := $(SLICE_DIR)/config.mk
SLICE_WORK := $(BUILD_DIR)/vrf_slice
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/vrf_slice/base
SLICE_LOGS := $(SLICE_WORK)/logs/asap7/vrf_slice/base
SLICE_ORFS = $(ORFS) DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK)
SLICE_PLACED := $(SLICE_RESULTS)/3_place.odb

# Stage inputs. A stage is redone when the content of one of them changes, and its
# earlier results are kept otherwise, whatever the files' dates.
SLICE_SYNTH_INPUTS := $(SLICE_CONFIG) $(SLICE_DIR)/synth.mk constraints/vrf_slice.sdc \
	rtl/vrf_pkg.sv rtl/vrf_clock_gate.sv rtl/vrf_ram_128x64.sv rtl/vrf_bank.sv \
	rtl/vrf_collector.sv rtl/vrf_operand_out.sv rtl/vrf_slice.sv flow/common/strip_liberty_power.tcl
SLICE_FLOORPLAN_INPUTS := $(SLICE_DIR)/floorplan.mk $(SLICE_DIR)/macros.tcl $(SLICE_DIR)/pins.tcl \
	$(SLICE_DIR)/pdn.tcl flow/common/scan_swap.tcl flow/common/clock_wire_rc.tcl
SLICE_PLACE_INPUTS := $(SLICE_DIR)/place.mk $(SLICE_DIR)/global_place.tcl \
	flow/common/scan_stitch.tcl flow/common/connect_supplies.tcl
SLICE_CTS_INPUTS := $(SLICE_DIR)/cts.mk $(SLICE_DIR)/pre_cts.tcl $(SLICE_DIR)/post_cts.tcl \
	constraints/vrf_slice.sdc
SLICE_GRT_INPUTS := $(SLICE_DIR)/route.mk $(SLICE_DIR)/pre_global_route.tcl $(SLICE_DIR)/global_route.tcl
SLICE_ROUTE_INPUTS := $(SLICE_DIR)/route.mk flow/common/connect_supplies.tcl \
	$(SLICE_DIR)/clock_sink_eco.tcl flow/common/eco_route.tcl flow/common/eco_extract.tcl
SLICE_FINAL_INPUTS := $(SLICE_DIR)/final.mk $(SLICE_DIR)/final_report.tcl
stage_cache = scripts/stage_cache.py

# Placement and routing repeat only at a fixed thread count: the recorded slice
# (slice-route-2) was placed on six threads and built from the tree onwards on eight.
SLICE_PLACE_CORES := 6
SLICE_ROUTE_CORES := 8

.PHONY: synth-slice floorplan-slice place-slice
synth-slice: platform macro-views
	@$(stage_cache) restore $(SLICE_WORK) synth $(SLICE_SYNTH_INPUTS) || $(SLICE_ORFS) clean_synth
	$(SLICE_ORFS) synth
	@$(stage_cache) save $(SLICE_WORK) synth $(SLICE_SYNTH_INPUTS)

floorplan-slice: synth-slice
	@$(stage_cache) restore $(SLICE_WORK) floorplan $(SLICE_FLOORPLAN_INPUTS) || $(SLICE_ORFS) clean_floorplan
	$(SLICE_ORFS) floorplan
	@$(stage_cache) save $(SLICE_WORK) floorplan $(SLICE_FLOORPLAN_INPUTS)

place-slice: floorplan-slice
	@$(stage_cache) restore $(SLICE_WORK) place $(SLICE_PLACE_INPUTS) || $(SLICE_ORFS) clean_place
	$(SLICE_ORFS) NUM_CORES=$(SLICE_PLACE_CORES) place
	@$(stage_cache) save $(SLICE_WORK) place $(SLICE_PLACE_INPUTS)

# After placement. Global routing is a stage of its own, so that the tree and the routing
# estimate can be judged before the detailed router runs.
.PHONY: cts-slice grt-slice route-slice final-slice
cts-slice: place-slice
	@$(stage_cache) restore $(SLICE_WORK) cts $(SLICE_CTS_INPUTS) || $(SLICE_ORFS) clean_cts
	$(SLICE_ORFS) NUM_CORES=$(SLICE_ROUTE_CORES) cts
	@$(stage_cache) save $(SLICE_WORK) cts $(SLICE_CTS_INPUTS)

grt-slice: cts-slice
	@$(stage_cache) restore $(SLICE_WORK) grt $(SLICE_GRT_INPUTS) || $(SLICE_ORFS) clean_route
	$(SLICE_ORFS) NUM_CORES=$(SLICE_ROUTE_CORES) grt
	@$(stage_cache) save $(SLICE_WORK) grt $(SLICE_GRT_INPUTS)

# The ECO sessions change 5_route.odb in place, so they run once for each detailed route:
# the marker says that they ran on the current one, and kept results are not changed again.
SLICE_ECO_DONE := $(SLICE_RESULTS)/5_route_eco.done
route-slice: grt-slice
	@$(stage_cache) restore $(SLICE_WORK) route $(SLICE_ROUTE_INPUTS) || \
	  rm -f $(SLICE_RESULTS)/5_2_route.odb $(SLICE_RESULTS)/5_3_fillcell.odb $(SLICE_RESULTS)/5_route.* \
	  $(SLICE_ECO_DONE)
	$(SLICE_ORFS) NUM_CORES=$(SLICE_ROUTE_CORES) route
	if [ ! -f $(SLICE_ECO_DONE) ] || [ $(SLICE_RESULTS)/5_2_route.odb -nt $(SLICE_ECO_DONE) ]; then \
	  $(SLICE_ORFS) NUM_CORES=$(SLICE_ROUTE_CORES) run ECO_STEP=move \
	    RUN_SCRIPT=$(SLICE_DIR)/clock_sink_eco.tcl RUN_LOG_NAME_STEM=5_4_clock_sink_eco && \
	  grep -q "FLW-076[14]" $(SLICE_LOGS)/5_4_clock_sink_eco.log && \
	  $(SLICE_ORFS) NUM_CORES=$(SLICE_ROUTE_CORES) run ECO_SPEF=$(SLICE_RESULTS)/5_5_eco.spef \
	    RUN_SCRIPT=$(PROJECT_DIR)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_extract && \
	  grep -q "FLW-0790" $(SLICE_LOGS)/5_5_eco_extract.log && \
	  $(SLICE_ORFS) NUM_CORES=$(SLICE_ROUTE_CORES) run ECO_STEP=timing ECO_SPEF=$(SLICE_RESULTS)/5_5_eco.spef \
	    RUN_SCRIPT=$(SLICE_DIR)/clock_sink_eco.tcl RUN_LOG_NAME_STEM=5_6_eco_timing && \
	  grep -q "FLW-076[89]" $(SLICE_LOGS)/5_6_eco_timing.log && \
	  touch $(SLICE_ECO_DONE); \
	fi
	test -f $(SLICE_ECO_DONE)
	@$(stage_cache) save $(SLICE_WORK) route $(SLICE_ROUTE_INPUTS)

# The flow's GDS merge depends on a phony check that KLayout is installed, so every call
# of its finish merged the GDS again, with new dates in the GDS and so a new checksum:
# the slice's sign-off run then no longer matched the slice GDS that the top's sign-off
# reads (check levels, run 21, after the scan check had called this target). The check
# is taken as done (-o), and the merge runs when its real inputs change.
final-slice: route-slice
	@$(stage_cache) restore $(SLICE_WORK) final $(SLICE_FINAL_INPUTS) || $(SLICE_ORFS) clean_finish
	$(SLICE_ORFS) NUM_CORES=$(SLICE_ROUTE_CORES) -o check-klayout finish
	@$(stage_cache) save $(SLICE_WORK) final $(SLICE_FINAL_INPUTS)

# Any OpenROAD script in the slice's flow settings, such as a report:
# make run-slice SCRIPT=path/to/script.tcl
.PHONY: run-slice
run-slice:
	$(SLICE_ORFS) run RUN_SCRIPT=$(abspath $(SCRIPT)) RUN_LOG_NAME_STEM=$(basename $(notdir $(SCRIPT)))

# Views of the slice for the top, one OpenROAD session per corner, written to a
# scratch folder and moved in place once every corner is done. abstract-slice takes
# the routed database and abstract-slice-place the placed one, which lets the top
# start before the slice is routed.
SLICE_CORNERS := slow typ fast
SLICE_VIEWS ?= $(SLICE_WORK)/abstract

# Rising slew in ps at the slices' clk pins that the top's clock trunk delivers, the
# largest of the eight at each corner, rounded up: 37.0, 32.5 and 31.0 ps on the tree of
# run 24's top (top-cts-24, placement estimate, clock wires at M5's resistance); the
# routed top is measured again by make slice-clock-slew. The views' clock arcs do not
# follow the slew, and the largest is the safe side for hold into the slices. The views
# of runs 22 to 24 took 159, 135 and 126 ps, measured on top-final-22, whose tree the
# trunk replaced; at 159 ps the slow view gave a clock latency of 322.2 ps (top-cts-24).
SLICE_CLOCK_SLEW_slow := 37
SLICE_CLOCK_SLEW_typ := 33
SLICE_CLOCK_SLEW_fast := 31

define slice_abstract
	rm -rf $(SLICE_VIEWS).new
	$(foreach corner,$(SLICE_CORNERS),$(SLICE_ORFS) run \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/common/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_$(1)_$(corner) \
	  ABSTRACT_SOURCE=$(1) ABSTRACT_CORNER=$(corner) ABSTRACT_DIR=$(SLICE_VIEWS).new \
	  ABSTRACT_CLOCK_SLEW=$(SLICE_CLOCK_SLEW_$(corner)) \
	  ABSTRACT_LEF=$(if $(filter slow,$(corner)),1,0) &&) true
	rm -rf $(SLICE_VIEWS)
	mv $(SLICE_VIEWS).new $(SLICE_VIEWS)
endef

.PHONY: abstract-slice abstract-slice-place
abstract-slice: final-slice
	$(call slice_abstract,6_final)

abstract-slice-place: place-slice
	$(call slice_abstract,3_place)

# Clock slew that the routed top delivers at the slices' clk pins, and slack into the
# slices, one corner a session
.PHONY: slice-clock-slew
slice-clock-slew: platform
	for corner in SS TT FF; do \
	  CHECK_CORNER=$$corner KIT_LIB_DIR=$(KIT_DIR)/lib/NLDM SLICE_VIEWS=$(SLICE_VIEWS) \
	    TOP_DB=$(TOP_RESULTS)/6_final.odb TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
	    CHECK_SDC="constraints/seginus_vrf.sdc constraints/seginus_vrf_func.sdc" \
	    openroad -no_splash -exit scripts/slice_clock_slew.tcl > $(SLICE_WORK)/clock_slew_$$corner.log 2>&1 && \
	  grep -h "^SLICE CLOCK" $(SLICE_WORK)/clock_slew_$$corner.log || exit 1; \
	done

# Scan shift simulation of the final netlist through both chains, with cell models
# from the kit's Liberty and the project's clock gate and macro models. scan-slice-bad
# bypasses one stage of chain 0 in a copy of the netlist and must fail.
SLICE_SCAN := $(SLICE_WORK)/scan
SLICE_NETLIST := $(SLICE_RESULTS)/6_final.v
SLICE_SCAN_LIBS = $(foreach vt,RVT LVT,$(wildcard $(PLATFORM_COPY)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
SLICE_SCAN_SOURCES := tb/vrf_slice_scan_tb.sv sim/ICGx1_ASAP7_75t_R.sv sim/fakeregfile_128x64.sv
SLICE_SCAN_ARGS = $(shell awk '/^chain/ { printf "+length%s=%s ", $$2, $$4; \
	if ($$5 == "inverted") printf "+inverted%s ", $$2 }' $(SLICE_RESULTS)/scan_chains.txt)

# Liberty gives the kit's clock gate no function, so its model comes from sim/.
$(SLICE_SCAN)/cells.v: platform
	mkdir -p $(SLICE_SCAN)
	yosys -q -p "$(foreach lib,$(SLICE_SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) \
	  write_verilog -noattr $@"

define slice_scan_run
rm -rf $(SLICE_SCAN)/$(1) && \
	verilator --binary --timing -Wno-fatal -j 8 --top-module vrf_slice_scan_tb \
	  -Mdir $(SLICE_SCAN)/$(1) -o shift $(SLICE_SCAN_SOURCES) $(SLICE_SCAN)/cells.v $(2) \
	  > $(SLICE_SCAN)/$(1).build.log 2>&1 && \
	$(SLICE_SCAN)/$(1)/shift $(SLICE_SCAN_ARGS) | tee $(SLICE_SCAN)/$(1).log && \
	grep -q "^SCAN PASS" $(SLICE_SCAN)/$(1).log
endef

.PHONY: scan-slice scan-slice-bad
scan-slice: final-slice $(SLICE_SCAN)/cells.v
	$(call slice_scan_run,final,$(SLICE_NETLIST))

scan-slice-bad: final-slice $(SLICE_SCAN)/cells.v
	tests/cases/scan_chain_break.py $(SLICE_RESULTS)/scan_chains.txt $(SLICE_NETLIST) \
	  $(SLICE_SCAN)/broken.v
	@if ( $(call slice_scan_run,broken,$(SLICE_SCAN)/broken.v) ); then \
	  echo "the scan simulation passed a netlist with a broken chain"; exit 1; \
	fi
	@grep -q "^SCAN FAIL" $(SLICE_SCAN)/broken.log || \
	  { echo "the scan simulation stopped without its verdict"; exit 1; }
	@echo "the scan simulation failed on the broken chain, as it should"

# Floorplan and scan targets on the placed slice, and the same check seen to fail on
# a database with known faults
SLICE_CHECK = $(SLICE_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl \
	CHECK_TARGETS=$(SLICE_DIR)/floorplan_targets.tcl

.PHONY: check-floorplan-slice check-floorplan-slice-bad
check-floorplan-slice:
	$(SLICE_CHECK) CHECK_DB=$(SLICE_PLACED) RUN_LOG_NAME_STEM=check_floorplan

check-floorplan-slice-bad:
	@if $(SLICE_CHECK) CHECK_DB=$(SLICE_PLACED) RUN_LOG_NAME_STEM=check_floorplan_bad \
	    CHECK_EDIT=$(PROJECT_DIR)/tests/cases/floorplan_slice_bad.tcl; then \
	  echo "the floorplan check passed a database with known faults"; exit 1; \
	fi
	@grep -q "FLOORPLAN CHECK FAILED" $(SLICE_WORK)/logs/asap7/vrf_slice/base/check_floorplan_bad.log || \
	  { echo "the floorplan check stopped without its verdict"; exit 1; }
	@echo "the floorplan check failed on the faulty database, as it should"

# CI: the flow through placement, the early sign-off checks on the placed database
# and the floorplan check. Global placement alone leaves cells a little inside the
# macro keep-outs and off their rows, so the checks wait for legal placement.
.PHONY: ci-slice
ci-slice: place-slice
	signoff run signoff/vrf_slice.toml --early $(SLICE_PLACED)
	$(SLICE_CHECK) CHECK_DB=$(SLICE_PLACED) RUN_LOG_NAME_STEM=check_floorplan_ci
