# The top's last repair with new cells (last_eco.tcl), after the threshold-voltage swap
# of late-eco-top and before the finish, in sessions of its own:
# - extraction of the swapped database
# - the repair of what the swap cannot mend (a net whose own wire is too slow), routing
#   again only the nets that it changed, in up to four sessions: a pin that the router
#   finds without an access point stops a session (FLW-0782) after listing the pin, and
#   the next session repairs the same database again and routes that pin's net too
# - where the repair changed the database, the routing ECO's rounds (route_eco.tcl) on
#   what its route left
# - a second pass of all three on the repaired database. The repair times its new nets
#   on the placement's estimate: on run 30's top it read +6.4 ps of setup and +5.0 ps of
#   hold, and the extraction after its route -5.3 ps and -4.6 ps. The second pass
#   leaves the database as it is where nothing misses.
# The stage has its own stamp and marker file, so that the route and late stages keep
# theirs: it is redone when its inputs change or when late-eco-top has run again.

TOP_LAST_DONE = $(TOP_RESULTS)/5_route_last.done
# The repair rewrites 5_route.odb, so the swap's database is kept beside it, and a repair
# that is redone starts from that copy
TOP_LATE_ODB = $(TOP_RESULTS)/5_10_late.odb
TOP_LAST_INPUTS := flow/seginus_vrf_last.mk $(TOP_DIR)/last_eco.tcl $(TOP_DIR)/route_eco.tcl \
	flow/common/eco_extract.tcl flow/common/eco_route.tcl flow/common/connect_supplies.tcl
# Setup margin in ps of the last repair (last_eco.tcl says why), and the most nets that it
# may route again
TOP_LAST_SETUP_MARGIN ?= 20
TOP_LAST_NET_LIMIT ?= 400
# A load over the slew limit after the repair, or over TOP_LAST_SPLIT_SLEW ps on a setup
# path below the margin, this far in um from its driver, gets a repeater halfway
TOP_LAST_SPLIT_UM ?= 40
TOP_LAST_SPLIT_SLEW ?= 150
TOP_LAST_SPLIT_CELL ?= BUFx16f_ASAP7_75t_L

define top_last_eco
rm -f $(TOP_ACCESS_FILE) && \
	  for round in 1 2 3 4; do \
	    $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) 'ASAP7_USE_VT=$(TOP_FINAL_VT)' run \
	      ECO_SPEF=$(TOP_RESULTS)/5_11_last.spef ECO_ACCESS_FILE=$(TOP_ACCESS_FILE) \
	      ECO_LAST_SETUP_MARGIN=$(TOP_LAST_SETUP_MARGIN) ECO_HOLD_SLACK_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	      ECO_LAST_NET_LIMIT=$(TOP_LAST_NET_LIMIT) ECO_LAST_SPLIT_UM=$(TOP_LAST_SPLIT_UM) \
	      ECO_LAST_SPLIT_CELL=$(TOP_LAST_SPLIT_CELL) ECO_LAST_SPLIT_SLEW=$(TOP_LAST_SPLIT_SLEW) \
	      RUN_SCRIPT=$(PROJECT_DIR)/flow/seginus_vrf/last_eco.tcl RUN_LOG_NAME_STEM=$(1); \
	    grep -q "FLW-0782" $(TOP_LOGS)/$(1).log || break; \
	    cp $(TOP_LOGS)/$(1).log $(TOP_LOGS)/$(1).round$$round.log; \
	  done && \
	  grep -q "FLW-084[134]" $(TOP_LOGS)/$(1).log
endef

# top_last_pass: extraction, repair and routing ECO logs
define top_last_pass
$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) 'ASAP7_USE_VT=$(TOP_FINAL_VT)' run \
	    ECO_SPEF=$(TOP_RESULTS)/5_11_last.spef \
	    RUN_SCRIPT=$(PROJECT_DIR)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=$(1) && \
	  grep -q "FLW-0790" $(TOP_LOGS)/$(1).log && \
	  $(call top_last_eco,$(2)) && \
	  if grep -q "FLW-0844" $(TOP_LOGS)/$(2).log; then \
	    $(call top_route_eco,$(3)); \
	  fi
endef

.PHONY: last-eco-top
last-eco-top: late-eco-top
	$(call top_cache,restore,last,$(TOP_LAST_INPUTS)) || rm -f $(TOP_LAST_DONE)
	if [ ! -f $(TOP_LAST_DONE) ] || [ $(TOP_LATE_DONE) -nt $(TOP_LAST_DONE) ]; then \
	  if [ ! -f $(TOP_LATE_ODB) ] || [ $(TOP_LATE_DONE) -nt $(TOP_LATE_ODB) ]; then \
	    cp $(TOP_RESULTS)/5_route.odb $(TOP_LATE_ODB); \
	  else \
	    cp $(TOP_LATE_ODB) $(TOP_RESULTS)/5_route.odb; \
	  fi && \
	  $(call top_last_pass,5_11_last_extract,5_12_last_eco,5_13_route_eco) && \
	  $(call top_last_pass,5_14_last_extract,5_15_last_eco,5_16_route_eco) && \
	  rm -f $(TOP_KLAYOUT_TECH) && \
	  touch $(TOP_LAST_DONE); \
	fi
	test -f $(TOP_LAST_DONE)
	$(call top_cache,save,last,$(TOP_LAST_INPUTS))

# The finish takes the last repair's database
final-top: last-eco-top
