# Last timing and slew repair of the routed top, on the parasitics of its final wires.
#
# The timing ECO (timing_eco.tcl) repairs on parasitics extracted before its own fresh
# detailed route, which then gives every signal net new wires. In make signoff's run 18
# that ECO read +20.2 ps of setup after its repair and the fresh route left -34.4 ps
# (flow's final report; sign-off read -30.0 ps at SS on 28 memory return endpoints, with
# 13 pins over the slew limit at their ends, and -0.6 ps of hold at FF on one register).
# Its global-route estimate of the memory return's port nets read -9.1 ps where their
# extracted wires read -49.7 ps.
#
# The port registers' clock arrivals also spread more than the specification's 50 ps in
# that run (65.0 ps at SS): the issue sequencer's two gated branches (244 port registers)
# arrived 51 and 60 ps before the port registers' mean, which the write slots' 2,134 set,
# while the tree's balancing had held them to the mean of all the top's registers. A
# trial of this stage put three and two of the tree's balancing buffers in front of those
# two gates: the worst port register came to 45.0 ps from the mean, but setup fell from
# -30.5 to -70.4 ps (TNS -245 to -2,121 ps) on the paths that those registers start, and
# the repair then stopped on the global route (RSZ-0074). The stage therefore reports the
# port registers' spread (FLW-0835) and leaves the tree as it is.
#
# This stage runs after that ECO's routing ECO, on the SPEF that eco_extract.tcl wrote
# from the final wires, and:
#   - repairs slew and capacitance with test_mode's case analysis lifted, then setup and
#     hold, each only on its own miss, to the margins below, then setup again after a
#     hold repair, keeping every buffer
#   - legalizes only new and resized cells
#   - routes again in detail only the nets whose pins changed or whose cells moved or
#     took another master, on guides from a whole global route; every other wire stays
#     as it is, so the extracted parasitics that the repair read remain those of the
#     final layout
# With every slew, capacitance, setup and hold check met, the database is left as it was
# (FLW-0839).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/common/eco_route.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
# The constraints are read again on the extracted parasitics, as sign-off reads them: the
# port budgets refer to the register clock pin nearest the mean arrival, and chosen
# before the parasitics that pin read -12.9 ps of setup on the memory return's port paths
# where sign-off, and the extraction session with the flow's written constraints, read
# -30.0 and -34.4 ps
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_SLACK_MARGIN)
set hold_margin $::env(ECO_HOLD_SLACK_MARGIN)

proc final_eco_report {label} {
  utl::info FLW 830 [format "%s: worst setup %.2f ps, worst hold %.2f ps, setup TNS %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}

# Slew and capacitance misses with test_mode free, as sign-off counts them in every mode
proc final_eco_electrical {} {
  unset_case_analysis [get_ports test_mode]
  # No fanout limit is set (Liberty and SDC have none), and OpenSTA's fanout count crashes
  # without one
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 [get_ports test_mode]
  return $count
}

# Port registers: core-clock registers that a core input reaches or that start a path to
# an output, named by instance, each with its clock pin's arrival at SS (ps)
source [file join $::env(PROJECT_DIR) flow seginus_vrf clock_leaves.tcl]
# The test controls are held low meanwhile, as in the functional mode, so that scan_en
# does not make every scan register a port register; scan_en is then left free again, as
# the flow times it, and test_mode stays low, as the repairs below time it.
proc final_eco_port_arrivals {} {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  set names [dict create]
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$iterm ne "NULL"} {
      dict set names [[$iterm getInst] getName] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    # A path from an input straight to an output starts at a port, which has no cell
    if {[catch {sta::sta_to_db_pin [get_property $path startpoint]} iterm]} {
      continue
    }
    if {$iterm ne "NULL"} {
      dict set names [[$iterm getInst] getName] 1
    }
  }
  set groups [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![dict exists $names [[$iterm getInst] getName]]
        || [[[$iterm getInst] getMaster] isBlock]
        || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set source [seginus_clock_source $iterm]
    if {$source eq "" || $source eq "root pclk"} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} {
      dict lappend groups $source [expr {[$path arrival] * 1e12}]
    }
  }
  unset_case_analysis [get_ports scan_en]
  return $groups
}

# Worst distance (ps) of a port register's arrival from the port registers' mean
proc final_eco_port_skew {groups label} {
  set all {}
  dict for {source times} $groups {
    lappend all {*}$times
  }
  if {![llength $all]} {
    utl::error FLW 834 "no core-clock port registers found"
  }
  set mean [seginus_mean $all]
  set worst 0.0
  foreach time $all {
    set worst [expr {max($worst, abs($time - $mean))}]
  }
  utl::info FLW 835 [format "%s: %d port registers, mean clock arrival %.1f ps at SS, worst %.1f ps from it" \
    $label [llength $all] $mean $worst]
  return [list $mean $worst]
}

final_eco_port_skew [final_eco_port_arrivals] "port registers before the ECO"
final_eco_report "before the ECO"
set electrical [final_eco_electrical]
utl::info FLW 831 "$electrical slew and capacitance misses, test_mode free"
if {$electrical == 0 && [sta::time_sta_ui [sta::worst_slack_cmd max]] >= $setup_margin
    && [sta::time_sta_ui [sta::worst_slack_cmd min]] >= $hold_margin} {
  utl::info FLW 839 "slew, capacitance, setup and hold met to their margins; database unchanged"
  exit
}

# Pins of every net, and master, status and place of every cell, before the repair
set before_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set before_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}
remove_fillers
set status [dict create]
set place [dict create]
set master [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  dict set place [$inst getName] [$inst getLocation]
  dict set master [$inst getName] [[$inst getMaster] getName]
}

# New and changed nets are timed on the placement estimate, every other net on the
# extracted parasitics (timing_eco.tcl says why both are read). The global router is
# left out of the repair: started incrementally on this routed database, as timing_eco.tcl
# does, its estimate stopped the slew repair on a net whose rebuilt route reached 7 of its
# 8 pins (RSZ-0074), and with the placement estimate its incremental update stopped the
# setup repair (GRT-0703).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
final_eco_report "on the extracted parasitics"
if {$electrical > 0} {
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  set_case_analysis 0 [get_ports test_mode]
  final_eco_report "after slew repair"
}
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -max_buffer_percent 10 -verbose
  final_eco_report "after setup repair"
}
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -verbose
  final_eco_report "after hold repair"
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -max_buffer_percent 10 -verbose
    final_eco_report "after setup repair again"
  }
}
utl::info FLW 838 "[final_eco_electrical] slew and capacitance misses left, test_mode free"
final_eco_port_skew [final_eco_port_arrivals] "port registers after the repair"

# Only new and resized cells are legalized: every other cell is locked meanwhile
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $master $name] && [dict get $master $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} {
    $inst setPlacementStatus [dict get $status $name]
  }
}
check_placement -verbose

# A net is routed again when its pins changed, or when one of its cells moved or took
# another master, whose pins lie elsewhere; every other net keeps its wires
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  set rip [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $pins}]
  if {!$rip} {
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {[dict get $place $inst_name] ne [[$iterm getInst] getLocation] ||
          [dict get $master $inst_name] ne [[[$iterm getInst] getMaster] getName]} {
        set rip 1
        break
      }
    }
  }
  if {$rip} {
    eco_rip $net
    incr changed
  }
}
foreach net [eco_access_nets] {
  eco_rip $net
}
utl::info FLW 832 "$changed nets changed by the repair, routed again"
# A whole global route gives the changed nets their guides (about three minutes on the
# top); the detailed router keeps every other net's wires
source $::env(FASTROUTE_TCL)
global_route -allow_congestion
set violations [eco_detailed_route $::env(REPORTS_DIR)/5_route_drc.rpt \
  -repair_pdn_vias $::env(REPAIR_PDN_VIA_LAYER) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
filler_placement $::env(FILL_CELLS)
global_connect
source $::env(PROJECT_DIR)/flow/common/connect_supplies.tcl
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
# The router's report is the one that the routing ECO (route_eco.tcl) clears next
utl::info FLW 833 "repaired; $violations routing violations; 5_route.odb rewritten"
