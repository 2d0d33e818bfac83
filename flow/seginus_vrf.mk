# seginus_vrf targets: the top level over eight hardened slices

TOP_CONFIG := $(PROJECT_DIR)/flow/seginus_vrf/config.mk
TOP_WORK := $(BUILD_DIR)/seginus_vrf
TOP_VARIANT ?= base
TOP_RESULTS := $(TOP_WORK)/results/asap7/seginus_vrf/$(TOP_VARIANT)
# Global placement repeats only at a fixed thread count, so the count is pinned: ten,
# beside the slice's sign-off on four (make signoff); runs 8 to 23 placed on six
TOP_CORES ?= 10
TOP_SLICE_VIEWS ?= $(BUILD_DIR)/vrf_slice/abstract
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VARIANT) \
	NUM_CORES=$(TOP_CORES) SLICE_VIEWS=$(TOP_SLICE_VIEWS)

# Stage inputs. As in the slice's flow, a stage is redone when the content of one of
# them changes, and its earlier results are kept otherwise, whatever the files' dates.
# The stamps are kept per variant: a variant made by copying another's folders needs
# that variant's stamps copied too, or it is built again from synthesis.
TOP_DIR := $(PROJECT_DIR)/flow/seginus_vrf
TOP_SLICE_VIEW_FILES = $(addprefix $(TOP_SLICE_VIEWS)/,vrf_slice.lef vrf_slice_slow.lib vrf_slice_fast.lib)
TOP_SYNTH_INPUTS = $(TOP_CONFIG) constraints/seginus_vrf_flow.sdc constraints/seginus_vrf.sdc \
	$(sort $(wildcard rtl/*.sv)) flow/common/strip_liberty_power.tcl $(TOP_SLICE_VIEW_FILES)
TOP_FLOORPLAN_INPUTS := $(TOP_DIR)/outline.tcl $(TOP_DIR)/floorplan.tcl $(TOP_DIR)/pins.tcl \
	$(TOP_DIR)/pdn.tcl $(TOP_DIR)/pdn_stitch.tcl $(TOP_DIR)/fastroute.tcl flow/common/scan_swap.tcl flow/common/clock_wire_rc.tcl
TOP_PLACE_INPUTS := $(TOP_DIR)/guide.tcl $(TOP_DIR)/guide_release.tcl $(TOP_DIR)/scan_stitch.tcl
TOP_CTS_INPUTS := $(TOP_DIR)/clock_trunk.tcl $(TOP_DIR)/post_cts.tcl $(TOP_DIR)/clock_leaves.tcl
TOP_GRT_INPUTS := $(TOP_DIR)/post_grt.tcl
TOP_ROUTE_INPUTS := flow/seginus_vrf.mk $(TOP_DIR)/route_eco.tcl $(TOP_DIR)/timing_eco.tcl \
	$(TOP_DIR)/clock_pin_moves.tcl $(TOP_DIR)/layer_rc.tcl flow/common/eco_route.tcl \
	flow/common/eco_extract.tcl flow/common/connect_supplies.tcl
TOP_FINAL_INPUTS = $(TOP_DIR)/layer_rc.tcl $(TOP_DIR)/final_report.tcl \
	$(BUILD_DIR)/vrf_slice/results/asap7/vrf_slice/base/6_final.gds
top_cache = @scripts/stage_cache.py $(1) $(TOP_WORK) $(TOP_VARIANT)-$(2) $(3)

.PHONY: synth-top floorplan-top place-top ci-top-early
synth-top: platform macro-views
	$(call top_cache,restore,synth,$(TOP_SYNTH_INPUTS)) || $(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	$(call top_cache,save,synth,$(TOP_SYNTH_INPUTS))

floorplan-top: synth-top
	@test -f $(TOP_SLICE_VIEWS)/vrf_slice.lef || { echo "no slice abstract in $(TOP_SLICE_VIEWS): run make abstract-slice"; exit 1; }
	$(call top_cache,restore,floorplan,$(TOP_FLOORPLAN_INPUTS)) || $(TOP_ORFS) clean_floorplan
	$(TOP_ORFS) floorplan
	$(call top_cache,save,floorplan,$(TOP_FLOORPLAN_INPUTS))

place-top: floorplan-top
	$(call top_cache,restore,place,$(TOP_PLACE_INPUTS)) || $(TOP_ORFS) clean_place
	$(TOP_ORFS) place
	$(call top_cache,save,place,$(TOP_PLACE_INPUTS))

# Placed timing before repair: the flow's constraints, ideal clocks, placement parasitics
.PHONY: placed-timing-top
placed-timing-top: place-top
	echo "source $(PROJECT_DIR)/flow/seginus_vrf/placed_timing.tcl" | \
	  $(TOP_ORFS) GUI_TIMING=0 open_place > $(TOP_WORK)/placed_timing_$(TOP_VARIANT).log 2>&1
	grep -A 2 "PLACED TIMING" $(TOP_WORK)/placed_timing_$(TOP_VARIANT).log
	grep "^scan_out.*(output)" $(TOP_WORK)/placed_timing_$(TOP_VARIANT).log
	grep -m 1 -B 2 "slack (" $(TOP_WORK)/placed_timing_$(TOP_VARIANT).log | tail -n 3

# After placement: each stage keeps its database, so a run restarts from the stage that
# changed
.PHONY: cts-top grt-top route-top final-top
cts-top: place-top
	$(call top_cache,restore,cts,$(TOP_CTS_INPUTS)) || $(TOP_ORFS) clean_cts
	$(TOP_ORFS) cts
	$(call top_cache,save,cts,$(TOP_CTS_INPUTS))

grt-top: cts-top
	$(call top_cache,restore,grt,$(TOP_GRT_INPUTS)) || $(TOP_ORFS) clean_route
	$(TOP_ORFS) grt
	$(call top_cache,save,grt,$(TOP_GRT_INPUTS))

# Detailed routing and the ECOs: twelve threads, pinned, so that a run repeats (runs 8 to
# 23 used ten; at ten the router's peak was 31 GB of the machine's 48)
TOP_ROUTE_CORES ?= 12
# The violations that the router leaves are cleared by a scripted ECO on the routed
# database (route_eco.tcl), once for each detailed route. Then the routed database is
# extracted, slew, setup and hold are repaired on those parasitics (timing_eco.tcl), and
# what that route leaves is cleared in the same way. The marker files say which steps are
# done for the current detailed route; a changed ECO script is rerun by removing them.
TOP_LOGS := $(TOP_WORK)/logs/asap7/seginus_vrf/$(TOP_VARIANT)
TOP_ECO_DONE = $(TOP_RESULTS)/5_route_eco.done
TOP_TIMING_DONE = $(TOP_RESULTS)/5_route_timing.done
# Setup and hold margins of the timing ECO, in ps (timing_eco.tcl says why they differ
# from the flow's)
TOP_ECO_SETUP_MARGIN ?= 20
TOP_ECO_HOLD_MARGIN ?= 5
# The routing ECO, as log $(1), in rounds of one OpenROAD session each, up to eight:
# - a pin that the router finds without an access point stops a round (FLW-0782,
#   eco_route.tcl) after listing the pin in TOP_ACCESS_FILE; the round runs again from
#   the same database with that pin's net routed again too
# - a round whose own route leaves violations writes the database with them (FLW-0786),
#   and the next round clears what its route reported (5_route_eco_drc.rpt)
# The last round allowed stops with an error if violations are left. Each earlier
# round's log is kept beside the last.
TOP_ECO_REPORTS = $(TOP_WORK)/reports/asap7/seginus_vrf/$(TOP_VARIANT)
TOP_ACCESS_FILE = $(TOP_ECO_REPORTS)/5_route_eco_drc.rpt.no_access
define top_route_eco
rm -f $(TOP_ACCESS_FILE) && report=$(TOP_ECO_REPORTS)/5_route_drc.rpt && \
	  for round in 1 2 3 4 5 6 7 8; do \
	    $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) ECO_ACCESS_FILE=$(TOP_ACCESS_FILE) \
	      ECO_DRC_REPORT=$$report ECO_LAST_ROUND=$$([ $$round = 8 ] && echo 1 || echo 0) run \
	      RUN_SCRIPT=$(PROJECT_DIR)/flow/seginus_vrf/route_eco.tcl RUN_LOG_NAME_STEM=$(1); \
	    if grep -q "FLW-0786" $(TOP_LOGS)/$(1).log; then \
	      report=$(TOP_ECO_REPORTS)/5_route_eco_drc.rpt; \
	    elif ! grep -q "FLW-0782" $(TOP_LOGS)/$(1).log; then \
	      break; \
	    fi; \
	    cp $(TOP_LOGS)/$(1).log $(TOP_LOGS)/$(1).round$$round.log; \
	  done && \
	  grep -q "FLW-07\(72\|78\)" $(TOP_LOGS)/$(1).log
endef

route-top: grt-top
	$(call top_cache,restore,route,$(TOP_ROUTE_INPUTS)) || rm -f $(TOP_RESULTS)/5_2_route.odb \
	  $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.* $(TOP_ECO_DONE) $(TOP_TIMING_DONE)
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) route
	if [ ! -f $(TOP_ECO_DONE) ] || [ $(TOP_RESULTS)/5_2_route.odb -nt $(TOP_ECO_DONE) ]; then \
	  $(call top_route_eco,5_4_route_eco) && \
	  touch $(TOP_ECO_DONE); \
	fi
	test -f $(TOP_ECO_DONE)
	if [ ! -f $(TOP_TIMING_DONE) ] || [ $(TOP_ECO_DONE) -nt $(TOP_TIMING_DONE) ]; then \
	  $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run ECO_SPEF=$(TOP_RESULTS)/5_5_eco.spef \
	    RUN_SCRIPT=$(PROJECT_DIR)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_extract && \
	  grep -q "FLW-0790" $(TOP_LOGS)/5_5_eco_extract.log && \
	  $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run ECO_SPEF=$(TOP_RESULTS)/5_5_eco.spef \
	    ECO_SETUP_SLACK_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_SLACK_MARGIN=$(TOP_ECO_HOLD_MARGIN) RUN_SCRIPT=$(PROJECT_DIR)/flow/seginus_vrf/timing_eco.tcl RUN_LOG_NAME_STEM=5_6_eco_timing && \
	  grep -q "FLW-080[39]" $(TOP_LOGS)/5_6_eco_timing.log && \
	  $(call top_route_eco,5_7_route_eco) && \
	  touch $(TOP_TIMING_DONE); \
	fi
	test -f $(TOP_TIMING_DONE)
	$(call top_cache,save,route,$(TOP_ROUTE_INPUTS))

# The last ECO on the routed database, in three sessions:
# - register clock pins far from their driver move to a nearer net of the same gated
#   clock, whatever the net's name, and the nets that lose or gain a pin are routed again
#   over the kept wires of every other net (clock_pin_eco.tcl)
# - extraction
# - threshold-voltage swap (vt_eco.tcl): the cells of paths short of the setup margin,
#   and the drivers of nets over the slew limit, take their SLVT twins, which have the
#   same footprint and pins, so no wire changes
# It starts from the route stage's database, kept as 5_7_route.odb, and writes
# 5_route.odb; its marker file says that it is done for the current route. The finished
# top then takes the SLVT library too.
TOP_LATE_DONE = $(TOP_RESULTS)/5_route_late.done
TOP_LATE_INPUTS := $(TOP_DIR)/clock_pin_eco.tcl $(TOP_DIR)/clock_pin_moves.tcl $(TOP_DIR)/vt_eco.tcl \
	flow/common/eco_extract.tcl flow/common/eco_route.tcl
# Setup margin in ps: sign-off's own extraction read 1.6 ps better than the flow's on
# top-final-20
TOP_VT_SETUP_MARGIN ?= 15
# A cell is swapped only with this much hold slack, in ps, on every pin
TOP_VT_HOLD_GUARD ?= 25
# Drivers of nets within this many percent of the slew limit are swapped
TOP_VT_SLEW_MARGIN ?= 3
TOP_FINAL_VT = LVT RVT SLVT
# The GDS merge reads the cells' LEF from the flow's KLayout technology file, which is
# written once, with the flavours of the stage that first needs it; it is removed after
# the swap so that the finish writes it again with SLVT. With the file kept from before
# the swap, sign-off's LVS found 606 cells not at their place in the GDS (top-final-21).
TOP_KLAYOUT_TECH = $(TOP_WORK)/objects/asap7/seginus_vrf/$(TOP_VARIANT)/klayout.lyt

.PHONY: late-eco-top
late-eco-top: route-top
	$(call top_cache,restore,late,$(TOP_LATE_INPUTS)) || rm -f $(TOP_LATE_DONE)
	if [ ! -f $(TOP_LATE_DONE) ] || [ $(TOP_TIMING_DONE) -nt $(TOP_LATE_DONE) ]; then \
	  if [ ! -f $(TOP_RESULTS)/5_7_route.odb ] || [ $(TOP_TIMING_DONE) -nt $(TOP_RESULTS)/5_7_route.odb ]; then \
	    cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_7_route.odb; \
	  fi && \
	  $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run ECO_INPUT_ODB=5_7_route.odb ECO_OUTPUT_ODB=5_route.odb \
	    RUN_SCRIPT=$(PROJECT_DIR)/flow/seginus_vrf/clock_pin_eco.tcl RUN_LOG_NAME_STEM=5_8_clock_pins && \
	  grep -q "FLW-0832" $(TOP_LOGS)/5_8_clock_pins.log && \
	  $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run ECO_SPEF=$(TOP_RESULTS)/5_9_late.spef \
	    RUN_SCRIPT=$(PROJECT_DIR)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_9_late_extract && \
	  grep -q "FLW-0790" $(TOP_LOGS)/5_9_late_extract.log && \
	  $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) 'ASAP7_USE_VT=$(TOP_FINAL_VT)' run \
	    ECO_INPUT_ODB=5_route.odb ECO_SPEF=$(TOP_RESULTS)/5_9_late.spef \
	    ECO_VT_SETUP_MARGIN=$(TOP_VT_SETUP_MARGIN) ECO_VT_HOLD_GUARD=$(TOP_VT_HOLD_GUARD) \
	    ECO_VT_SLEW_MARGIN=$(TOP_VT_SLEW_MARGIN) \
	    ECO_HOLD_SLACK_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	    RUN_SCRIPT=$(PROJECT_DIR)/flow/seginus_vrf/vt_eco.tcl RUN_LOG_NAME_STEM=5_10_vt_eco && \
	  grep -q "FLW-0822" $(TOP_LOGS)/5_10_vt_eco.log && \
	  rm -f $(TOP_KLAYOUT_TECH) && \
	  touch $(TOP_LATE_DONE); \
	fi
	test -f $(TOP_LATE_DONE)
	$(call top_cache,save,late,$(TOP_LATE_INPUTS))

# As for the slice, the GDS merge runs only when its inputs change (-o check-klayout)
final-top: late-eco-top
	$(call top_cache,restore,final,$(TOP_FINAL_INPUTS)) || $(TOP_ORFS) clean_finish
	$(TOP_ORFS) 'ASAP7_USE_VT=$(TOP_FINAL_VT)' -o check-klayout finish
	$(call top_cache,save,final,$(TOP_FINAL_INPUTS))

# CI does not place the top, so the early check reads its netlist unless told otherwise.
TOP_EARLY_INPUT ?= $(TOP_RESULTS)/1_2_yosys.v
ci-top-early: synth-top
	signoff run signoff/seginus_vrf.toml --early $(TOP_EARLY_INPUT)

# Bump feed points for the drop analysis, from the top's own grid
.PHONY: bumps-top
bumps-top: floorplan-top
	BUMP_ODB=$(TOP_RESULTS)/2_floorplan.odb BUMP_TOML=signoff/seginus_vrf.bumps.toml \
	  openroad -exit -no_splash flow/seginus_vrf/bumps.tcl

# Global route of the placed top, with the wires across the band at four cut lines
.PHONY: bus-trial-top
bus-trial-top: place-top
	mkdir -p $(TOP_WORK)/bus_trial
	TRIAL_ODB=$(TOP_RESULTS)/3_place.odb TRIAL_DIR=$(TOP_WORK)/bus_trial NUM_CORES=$(TOP_CORES) \
	  openroad -exit -no_splash flow/seginus_vrf/bus_trial.tcl | tee $(TOP_WORK)/bus_trial/bus_trial.log
