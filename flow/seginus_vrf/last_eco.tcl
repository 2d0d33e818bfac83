# Last repair of the routed top with new cells, after the threshold-voltage swap, on
# the parasitics extracted from the swapped database (ECO_SPEF).
#
# The swap changes no wire, so it cannot mend a net whose wire is itself too slow. On
# run 24's top, the timing ECO's fresh detailed route left a BUFx24 repeater 191 um
# from the two write-slot registers of memory return bit 368 that it drives: 467.8 ps of
# slew at their D pins at SS against the 320 ps limit, and -20.7 ps of setup, the top's
# only setup misses after the swap (bit 7: 342.6 ps). Earlier trials of a last repair
# with new buffers changed 527 nets and their route redrew much of the top (top-eco-19,
# doc/verification.rst), so this stage repairs only misses, each side to a small margin,
# and leaves a large change unmade:
#   - slew and capacitance, with test_mode's case analysis lifted, as in the timing ECO
#   - setup to ECO_LAST_SETUP_MARGIN, only if the worst setup slack is below it, keeping
#     every buffer. On run 24's swapped top at a margin of 5 ps, the repair read +14.4 ps
#     on its estimate and -10.0 ps on the extraction after its route (a memory return
#     mask path whose resized buffer's nets were routed again), so the margin covers most
#     of that gap
#   - hold to ECO_HOLD_SLACK_MARGIN, only if the worst hold slack is negative
# New nets are timed on the placement's estimate, the rest on the extraction. Only new
# and resized cells are legalized, and only the nets whose pins changed or whose cells
# moved or were resized lose their wires and are routed again over the kept wires of
# every other net. With more than ECO_LAST_NET_LIMIT such nets, the stage leaves the
# swap's database as it is (FLW-0843), for sign-off to judge.
# What the route leaves is written to 5_route_drc.rpt for the routing ECO's rounds
# (route_eco.tcl). A pin without an access point stops the session (FLW-0782), and the
# flow runs it again from the same database with that pin's net routed too.
# With no miss, the database is left as it was (FLW-0841).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/common/eco_route.tcl
load_design 5_route.odb 5_route.sdc
# The parasitics first and the flow's constraints after them, as in the swap and in
# sign-off: the port reference register is chosen on the timing at the constraints' read
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
set setup_margin $::env(ECO_LAST_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_SLACK_MARGIN)

# Slew and capacitance misses with test_mode free, as sign-off's shift mode sees them
proc last_electrical_count {} {
  unset_case_analysis [get_ports test_mode]
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 [get_ports test_mode]
  return $count
}

proc last_report {label} {
  utl::info FLW 840 [format "%s: worst setup %.2f ps, worst hold %.2f ps, setup TNS %.1f ps, %d slew and capacitance misses" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [last_electrical_count]]
}

last_report "before the last repair"
set electrical [last_electrical_count]
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$electrical == 0 && $worst_setup >= $setup_margin && $worst_hold >= 0} {
  utl::info FLW 841 "slew, capacitance, setup and hold met; database unchanged"
  exit
}

remove_fillers
set snapshot [eco_snapshot $block]
source $::env(FASTROUTE_TCL)
global_route -start_incremental
# New and changed nets are timed on the placement's estimate, the rest on the extraction.
# The global route's estimate is not used: on run 24's swapped top the database's global
# routes missed pins of 25 nets (EST-0026) and the slew repair stopped on one (RSZ-0074).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
if {$electrical > 0} {
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  set_case_analysis 0 [get_ports test_mode]
  last_report "after slew repair"
}

# Slow routed wires
# repair_design times its repeaters on the placement's estimate, so it leaves a routed
# wire whose extraction misses the slew limit behind a strong driver (top-final-28L:
# 153 um of M2 from a BUFx16f to the next repeater, 349 ps at sign-off). Each load still
# over the limit and over ECO_LAST_SPLIT_UM from its driver takes a repeater halfway,
# and both halves are routed again. So does each such load on a setup path below the
# margin with more than ECO_LAST_SPLIT_SLEW of slew, which repair_timing leaves too
# (top-final-30: a BUFx16f's wire to a write slot's data register, 190 ps at the D pin
# and 63 ps of wire delay, on the top's only setup miss).
set slow_pins {}
unset_case_analysis [get_ports test_mode]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set_case_analysis 0 [get_ports test_mode]
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    set pin [get_pins -quiet $pin_name]
    if {$pin ne ""} {
      lappend slow_pins $pin
    }
  }
}
foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_margin] {
  foreach pin [[$end path] pins] {
    if {[$pin instance] ne "NULL" && [get_property $pin direction] eq "input" \
          && max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $::env(ECO_LAST_SPLIT_SLEW)} {
      lappend slow_pins $pin
    }
  }
}
set slow_loads [dict create]
set seen [dict create]
foreach pin $slow_pins {
  set pin_name [get_full_name $pin]
  if {[dict exists $seen $pin_name] || [get_property $pin direction] ne "input"} {
    continue
  }
  dict set seen $pin_name 1
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found load_x load_y
  set distance [ord::dbu_to_microns [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]]
  if {$distance > $::env(ECO_LAST_SPLIT_UM)} {
    dict lappend slow_loads [get_full_name $net] [list $pin $driver_x $driver_y $load_x $load_y]
  }
}
set split 0
dict for {net_name loads} $slow_loads {
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign $load pin driver_x driver_y load_x load_y
    set sum_x [expr {$sum_x + $load_x}]
    set sum_y [expr {$sum_y + $load_y}]
  }
  set count [llength $loads]
  set x [ord::dbu_to_microns [expr {($driver_x + $sum_x / $count) / 2}]]
  set y [ord::dbu_to_microns [expr {($driver_y + $sum_y / $count) / 2}]]
  incr split
  insert_buffer -buffer_cell $::env(ECO_LAST_SPLIT_CELL) -net [get_nets $net_name] \
    -load_pins [lmap load $loads {lindex $load 0}] -location [list $x $y] \
    -buffer_name last_split$split -net_name last_split_net$split
  utl::info FLW 845 [format "%s: %d slow loads, repeater last_split%d at (%.1f, %.1f)" \
    $net_name $count $split $x $y]
}
if {$split > 0} {
  last_report "after $split repeaters on slow wires"
}

if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
  last_report "after setup repair"
}
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} {
  repair_timing -hold -hold_margin $hold_margin -verbose
  last_report "after hold repair"
}

eco_legalize_new $block $snapshot
check_placement -verbose
set changed [eco_rip_changed $block $snapshot]
foreach net [eco_access_nets] {
  eco_rip $net
}
utl::info FLW 842 "$changed nets changed by the repair, routed again over the kept wires"
if {$changed > $::env(ECO_LAST_NET_LIMIT)} {
  utl::warn FLW 843 "$changed nets changed, more than ECO_LAST_NET_LIMIT ($::env(ECO_LAST_NET_LIMIT)); the swap's database is kept unchanged"
  exit
}
global_route -end_incremental -allow_congestion
set violations [eco_detailed_route $::env(REPORTS_DIR)/5_route_drc.rpt \
  -repair_pdn_vias $::env(REPAIR_PDN_VIA_LAYER) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
filler_placement $::env(FILL_CELLS)
global_connect
source $::env(PROJECT_DIR)/flow/common/connect_supplies.tcl
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
utl::info FLW 844 "last repair done; $violations routing violations; 5_route.odb rewritten"
