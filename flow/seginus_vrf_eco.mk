# seginus_vrf: the last timing ECO on the routed top, between its routing ECOs and finish
# (flow/seginus_vrf/final_eco.tcl says what it repairs and why). It is kept apart from
# the route stage's recipe so that a change here redoes this stage alone.

TOP_FINAL_ECO_INPUTS = flow/seginus_vrf_eco.mk flow/seginus_vrf/final_eco.tcl
# The route stage's database, kept before this stage rewrites 5_route.odb
TOP_ROUTE_BASE = $(TOP_RESULTS)/5_8_route_base.odb
# The digest of the database that this stage wrote: when 5_route.odb has another, the
# route stage wrote it, and it becomes the new base
TOP_FINAL_ECO_DONE = $(TOP_RESULTS)/5_9_final_eco.sha256
# Present while this stage's sessions run: a run that stopped leaves it, and the next run
# takes 5_route.odb back from the base instead of taking it as the route stage's
TOP_FINAL_ECO_RUNNING = $(TOP_RESULTS)/5_9_final_eco.running
TOP_FINAL_ECO_SPEF = $(TOP_RESULTS)/5_9_final_eco.spef
TOP_FINAL_ECO_ACCESS = $(TOP_ECO_REPORTS)/5_9_final_eco.no_access
# Setup and hold margins in ps. Only changed nets get new wires here, so the repair's
# estimate stands for those alone.
TOP_FINAL_ECO_SETUP_MARGIN ?= 20
TOP_FINAL_ECO_HOLD_MARGIN ?= 3

.PHONY: final-eco-top
final-top: final-eco-top
final-eco-top: route-top
	if [ -f $(TOP_FINAL_ECO_DONE) ] && \
	   [ "$$(sha256sum < $(TOP_RESULTS)/5_route.odb)" = "$$(cat $(TOP_FINAL_ECO_DONE))" ]; then \
	  echo "final ECO: 5_route.odb is this stage's own"; \
	elif [ -f $(TOP_FINAL_ECO_RUNNING) ] && [ $(TOP_FINAL_ECO_RUNNING) -nt $(TOP_TIMING_DONE) ]; then \
	  echo "final ECO: an earlier run of this stage stopped; 5_route.odb is taken back from its base" && \
	  cp $(TOP_ROUTE_BASE) $(TOP_RESULTS)/5_route.odb && rm -f $(TOP_FINAL_ECO_DONE); \
	else \
	  cp $(TOP_RESULTS)/5_route.odb $(TOP_ROUTE_BASE) && rm -f $(TOP_FINAL_ECO_DONE); \
	fi
	rm -f $(TOP_FINAL_ECO_RUNNING)
	$(call top_cache,restore,final_eco,$(TOP_FINAL_ECO_INPUTS)) || rm -f $(TOP_FINAL_ECO_DONE)
	if [ ! -f $(TOP_FINAL_ECO_DONE) ]; then \
	  touch $(TOP_FINAL_ECO_RUNNING) && \
	  cp $(TOP_ROUTE_BASE) $(TOP_RESULTS)/5_route.odb && rm -f $(TOP_FINAL_ECO_ACCESS) && \
	  $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run ECO_SPEF=$(TOP_FINAL_ECO_SPEF) \
	    RUN_SCRIPT=$(PROJECT_DIR)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_9_final_extract && \
	  grep -q "FLW-0790" $(TOP_LOGS)/5_9_final_extract.log && \
	  for round in 1 2 3 4; do \
	    $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run ECO_SPEF=$(TOP_FINAL_ECO_SPEF) \
	      ECO_ACCESS_FILE=$(TOP_FINAL_ECO_ACCESS) \
	      ECO_SETUP_SLACK_MARGIN=$(TOP_FINAL_ECO_SETUP_MARGIN) ECO_HOLD_SLACK_MARGIN=$(TOP_FINAL_ECO_HOLD_MARGIN) \
	      RUN_SCRIPT=$(PROJECT_DIR)/flow/seginus_vrf/final_eco.tcl RUN_LOG_NAME_STEM=5_9_final_eco; \
	    grep -q "FLW-0782" $(TOP_LOGS)/5_9_final_eco.log || break; \
	    cp $(TOP_LOGS)/5_9_final_eco.log $(TOP_LOGS)/5_9_final_eco.round$$round.log; \
	  done && \
	  grep -q "FLW-083[39]" $(TOP_LOGS)/5_9_final_eco.log && \
	  { grep -q "FLW-0839" $(TOP_LOGS)/5_9_final_eco.log || { $(call top_route_eco,5_9_final_route_eco); }; } && \
	  sha256sum < $(TOP_RESULTS)/5_route.odb > $(TOP_FINAL_ECO_DONE) && \
	  rm -f $(TOP_FINAL_ECO_RUNNING); \
	fi
	test -f $(TOP_FINAL_ECO_DONE)
	$(call top_cache,save,final_eco,$(TOP_FINAL_ECO_INPUTS))
