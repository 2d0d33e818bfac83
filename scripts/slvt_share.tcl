# SLVT instances as a share of the block's placed instances, the top plus eight slice copies

set check_name "SLVT SHARE"
source [file join [file dirname [info script]] block_databases.tcl]

proc slvt_count {instances} {
  set count 0
  foreach inst $instances {
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

set top_instances [placed_instances $top]
set slice_instances [placed_instances $slice]
set copies [llength $slice_copies]
if {$copies != 8} {
  stop "$copies vrf_slice copies in the top, 8 expected"
}

set top_slvt [slvt_count $top_instances]
set slice_slvt [slvt_count $slice_instances]
set slvt [expr {$top_slvt + $copies * $slice_slvt}]
set total [expr {[llength $top_instances] + $copies * [llength $slice_instances]}]
set share [expr {100.0 * $slvt / $total}]

puts "top $top_slvt of [llength $top_instances], slice $slice_slvt of [llength $slice_instances]"
set figures [format "%.2f%% SLVT (%d of %d instances), limit 25%%" $share $slvt $total]
if {$share > 25.0} {
  puts "$check_name FAIL: $figures"
  exit 1
}
puts "$check_name PASS: $figures"
exit 0
