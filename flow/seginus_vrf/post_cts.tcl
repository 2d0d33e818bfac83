# After the tree: leaf clock drivers beside their sinks, a buffered test_mode, then port
# budgets against the built tree and the repair that the flow skipped
source [file join [file dirname [info script]] clock_leaves.tcl]

# Leaf clock drivers that the tree left in another channel go to their sinks
seginus_move_clock_leaves $::env(CLOCK_LEAF_LIMIT)
detailed_placement

# test_mode drives the clock gates' test enables across the band. The flow holds it by
# case analysis, so neither port buffering nor repair touched it, and in top-final-10 its
# one unbuffered net gave 2.37 ns of slew at the write slots' clock gates. It gets a port
# buffer and is repaired with the case analysis lifted; read_sdc below sets it again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm test_mode]
set pin_box [$port getBBox]
insert_buffer -net test_mode -buffer_cell BUFx4_ASAP7_75t_R -buffer_name test_mode_port_buf \
  -location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMin]) / $dbu - 2.0}]]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design_helper
detailed_placement
set loads [llength [[$block findNet test_mode] getITerms]]
utl::info FLW 795 "test_mode port net: $loads cell pins after repair"

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
seginus_report_leaf_slew 60
# Hold: the memory return's data and mask registers now stand beside their east pins, so
# their 2,112 port paths need about 70 ps of delay each at FF. With buffers only, hold
# repair reached the resizer's buffer limit (RSZ-0060 at 9,025 buffers, top-cts-11a). The
# kit's delay cells (HB*xp67, barred by the platform's *xp* rule) are freed for this
# repair, and the limit is raised; the later stages bar them again for new cells.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
if {[catch {repair_timing_helper -max_buffer_percent 40} message]} {
  utl::warn FLW 796 "repair after the tree stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
seginus_report_leaf_slew 60
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
