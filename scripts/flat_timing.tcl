# Flat setup and hold of seginus_vrf in one mode at one corner (OpenSTA)

set check_name "FLAT TIMING"
source [file join [file dirname [info script]] flat_design.tcl]

# The register file macro has a typical view only, so its arcs take 10% either way
# at every corner, as in the slice's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set missing [unannotated_drivers]
if {[llength $missing]} {
  stop "[llength $missing] drivers without parasitics, such as [lindex $missing 0]"
}

# Slack
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
foreach figure [list $setup_wns $hold_wns] {
  if {![string is double -strict $figure] || abs($figure) > 1e6} {
    stop "no constrained path in mode $mode at $corner"
  }
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min_max -fields {slew cap fanout} -digits 1

set figures [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  $setup_wns $setup_tns $hold_wns $hold_tns]
set label "mode $mode at $corner"
if {$top_parasitics ne "extracted"} {
  append label ", top parasitics $top_parasitics"
}
if {$setup_wns < 0 || $hold_wns < 0} {
  puts "$check_name FAIL: $label, $figures"
  exit 1
}
if {$top_parasitics ne "extracted"} {
  puts "$check_name ESTIMATE ONLY: $label, $figures"
  exit 0
}
puts "$check_name PASS: $label, $figures"
exit 0
