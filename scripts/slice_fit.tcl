# Slice utilization and the channels between neighbouring slices in the top

set check_name "SLICE FIT"
source [file join [file dirname [info script]] block_databases.tcl]

# Utilization of the slice
set cell_area 0.0
set macro_area 0.0
foreach inst [placed_instances $slice] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$slice getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set dbu [$slice getDbUnitsPerMicron]
set square [expr {double($dbu) * $dbu}]
puts [format "slice cells %.0f um2, macros %.0f um2, core %.0f um2 (%.2f by %.2f um)" \
  [expr {$cell_area / $square}] [expr {$macro_area / $square}] [expr {$core_area / $square}] \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "slice utilization %.1f%% of the core less macros, %.1f%% with macros over the core (54%% planned at RTL freeze)" \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Channels, west to east
if {[llength $slice_copies] != 8} {
  stop "[llength $slice_copies] vrf_slice copies in the top, 8 expected"
}
set top_dbu [$top getDbUnitsPerMicron]
set boxes {}
foreach inst $slice_copies {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [string map {\\ {}} [$inst getName]]]
}
set boxes [lsort -integer -index 0 $boxes]
set widest 0.0
set failures 0
for {set index 1} {$index < [llength $boxes]} {incr index} {
  lassign [lindex $boxes [expr {$index - 1}]] west_xmin west_xmax west_ymin west_ymax west_name
  lassign [lindex $boxes $index] east_xmin east_xmax east_ymin east_ymax east_name
  set width [expr {double($east_xmin - $west_xmax) / $top_dbu}]
  puts [format "channel %s to %s: %.2f um" $west_name $east_name $width]
  if {$east_ymin >= $west_ymax || $west_ymin >= $east_ymax} {
    puts "$west_name and $east_name do not stand side by side"
    incr failures
  }
  if {$width < 0 || $width > 12.0} {
    incr failures
  }
  set widest [expr {max($widest, $width)}]
}

set figures [format "widest channel %.2f um, limit 12 um" $widest]
if {$failures} {
  puts "$check_name FAIL: $figures, $failures of [expr {[llength $boxes] - 1}] channels out of bounds"
  exit 1
}
puts "$check_name PASS: $figures"
exit 0
