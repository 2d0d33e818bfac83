# Placed instances and macros of the block, the top plus eight slice copies

set check_name "COUNTS"
source [file join [file dirname [info script]] block_databases.tcl]

proc taps {instances} {
  set count 0
  foreach inst $instances {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      incr count
    }
  }
  return $count
}

set top_placed [placed_instances $top]
set slice_placed [placed_instances $slice]
set top_instances [llength $top_placed]
set slice_instances [llength $slice_placed]
set copies [llength $slice_copies]
set block_instances [expr {$top_instances + $copies * $slice_instances}]

set slice_macros 0
foreach inst [$slice getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    incr slice_macros
  }
}
set block_macros [expr {$copies * $slice_macros}]

puts "top $top_instances placed instances, [taps $top_placed] of them taps (estimate about 15,000)"
puts "slice $slice_instances placed instances, [taps $slice_placed] of them taps (estimate about 23,000)"
puts [format "block %d placed instances, %+.1f%% against the specification's estimate of about 199,000" \
  $block_instances [expr {100.0 * ($block_instances - 199000) / 199000}]]

set figures "$copies vrf_slice copies, $block_macros fakeregfile_128x64 macros, $block_instances placed instances"
if {$copies != 8 || $block_macros != 64} {
  puts "$check_name FAIL: $figures (exactly 8 and 64 expected)"
  exit 1
}
puts "$check_name PASS: $figures"
exit 0
