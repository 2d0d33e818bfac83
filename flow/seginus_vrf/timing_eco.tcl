# Timing and slew repair of the routed top, on its extracted parasitics.
#
# top-final-11c came out of detailed routing with -102.4 ps of setup at SS (sign-off), all
# on the memory return's port paths into the write slots, whose last wires reached the
# registers with 510 ps of slew, and with 66 pins over the 320 ps slew limit, the worst
# the clock gates' test enables behind the test_mode port buffer (1.17 ns). The flow's
# repairs ran on placement and global-route estimates, and the repair after the tree left
# the test_mode net on one BUFx4 with 39 loads across the band (its cause is not traced).
#
# The tree's leaf nets also reach registers far from their drivers: in top-final-11c,
# 14 clock pins saw 62 to 155 ps of slew at TT against the specification's 60 ps, each
# 63 to 126 um from its leaf buffer and within 1 to 19 um of another leaf buffer of the
# same gated clock, which the tree builder had balanced with it.
#
# This stage reads the SPEF that eco_extract.tcl wrote at both corners, and then:
#   - moves each register clock pin that stands further than twice CLOCK_LEAF_LIMIT from
#     its leaf's driver to a nearer leaf of the same gated clock (clock_pin_moves.tcl)
#   - repairs slew and capacitance with test_mode's case analysis lifted, so that
#     its net is repaired too, and sets the case analysis again
#   - repairs setup, then hold, each only on its own miss, to the margins below, then
#     setup again after a hold repair, keeping every buffer
#   - legalizes only new and resized cells, counts the nets whose pins changed or whose
#     cells moved or took another master, routes every signal net again globally and
#     then in detail from the new guides, and fills the rows again
# With every slew, capacitance, setup and hold check met, the database is left as it was.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/common/eco_route.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
# Setup is repaired to ECO_SETUP_SLACK_MARGIN, above the flow's 10 ps, for the nets that
# the fresh detailed route below gives other wires than those extracted here
set setup_margin $::env(ECO_SETUP_SLACK_MARGIN)
# Hold is repaired to ECO_HOLD_SLACK_MARGIN, below the flow's 10 ps: at 10 ps the first
# trial of this stage put 1,113 hold buffers into the band's centre (869 endpoints), and
# the detailed router, then routing over the kept wires, stalled at 3,040 violations there
# after eleven rounds. At 0 ps, sign-off read -3.3 ps at FF after the fresh route.
set hold_margin $::env(ECO_HOLD_SLACK_MARGIN)

proc eco_electrical_count {} {
  unset_case_analysis [get_ports test_mode]
  # No fanout limit is set (Liberty and SDC have none), and OpenSTA's fanout count crashes
  # without one
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 [get_ports test_mode]
  return $count
}

source $::env(PROJECT_DIR)/flow/seginus_vrf/clock_pin_moves.tcl

proc eco_report {label} {
  utl::info FLW 800 [format "%s: worst setup %.2f ps, worst hold %.2f ps, setup TNS %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}

eco_report "before the ECO"
set sink_moves [clock_pin_moves [expr {2 * $::env(CLOCK_LEAF_LIMIT)}] 24]
utl::info FLW 804 "[llength $sink_moves] register clock pins to move to a nearer leaf net"
set electrical [eco_electrical_count]
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 801 "$electrical slew and capacitance misses, test_mode free"
if {![llength $sink_moves] && $electrical == 0 && $worst_setup >= 0 && $worst_hold >= 0} {
  utl::info FLW 809 "clock pins, slew, capacitance, setup and hold met; database unchanged"
  exit
}

remove_fillers
set snapshot [eco_snapshot $block]

source $::env(FASTROUTE_TCL)
foreach move $sink_moves {
  lassign $move iterm from to distance new_distance
  $iterm disconnect
  $iterm connect $to
  utl::info FLW 805 [format "%s/%s moved from %s (%.1f um from its buffer) to %s (%.1f um)" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$from getName] $distance [$to getName] $new_distance]
}
if {[llength $sink_moves]} {
  eco_report "after the clock pin moves"
}
# The repairs below read the extracted parasitics on every net that they leave as it is,
# and the global router's estimate on each net that they make or change. With the SPEF
# alone, the resizer has no parasitics for a new net (EST-0027: wire load models, which
# the kit lacks, so no wire at all): in top-final-12 this stage put a BUFx2 on a new
# 147 um memory return net that it read as met, and sign-off read 424 ps of slew at its
# D pins and -137.3 ps of setup. Estimating sets the placement's estimate as the resizer's
# source for changed nets; reading the SPEF again then restores the extracted values on
# the rest. The global route's estimate, on an incremental global route opened before
# the repairs, served here until run 25, whose setup repair stopped the stage after 1,574
# passes: the incremental route, which that estimate updates after each change, read an
# edge's usage as 65535 against a limit of 3400 (GRT-0229), an underflow of its count.
# With the placement's estimate and the incremental route still open, a trial on run 25's
# routed top stopped after 30 passes on GRT-0703 (no segment reaches a pin). The stage
# therefore opens no incremental route: it routes every net globally once, after the
# repairs, since every signal net is routed again in detail below anyway.
estimate_parasitics -placement
eco_report "on placement estimates"
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
eco_report "on the extracted parasitics again"
if {$electrical > 0} {
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  set_case_analysis 0 [get_ports test_mode]
  eco_report "after slew repair"
}
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -max_buffer_percent 40 -verbose
  eco_report "after setup repair"
}
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 -verbose
  eco_report "after hold repair"
  # The hold buffers' new nets are timed on the global router's estimate, and in
  # top-eco-13 the setup TNS went from -184.1 to -3,377.5 ps with them (worst path
  # unchanged). Setup is repaired once more, keeping every buffer, so that hold stays.
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -max_buffer_percent 40 -verbose
    eco_report "after setup repair again"
  }
}

eco_legalize_new $block $snapshot
check_placement -verbose
set changed [eco_rip_changed $block $snapshot]
utl::info FLW 802 "$changed nets changed by the repair; every net is routed again globally"
# The detailed router then routes every signal net afresh from new guides. Routed on top
# of the kept wires, the changed nets left 3,040 and 2,709 violations after eleven rounds
# in the first two trials of this stage (2,878 and 773 nets changed), each stalled from
# the fourth round on in the band's centre; the first route of the same design, from
# guides alone, ended with 13.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    eco_rip $net
    incr rerouted
  }
}
utl::info FLW 806 "wires of all $rerouted signal nets removed"
# The guides may overflow: on make signoff's top (1,479 nets changed) an incremental
# global route ended with congestion (GRT-0116) and stopped the stage. The detailed router
# takes the guides as they are and reports what it cannot route, which the routing ECO
# rounds then clear.
global_route -allow_congestion
set violations [eco_detailed_route $::env(REPORTS_DIR)/5_route_drc.rpt \
  -repair_pdn_vias $::env(REPAIR_PDN_VIA_LAYER) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
filler_placement $::env(FILL_CELLS)
global_connect
source $::env(PROJECT_DIR)/flow/common/connect_supplies.tcl
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
# The router's report replaces the first route's, so that the routing ECO (route_eco.tcl)
# clears what this route leaves
utl::info FLW 803 "repaired; $violations routing violations; 5_route.odb rewritten"
