# Insertion delay and skew of core_clk at one corner, over the flat block or one slice (OpenSTA)

set check_name "CLOCK DOMAIN"
source [file join [file dirname [info script]] flat_design.tcl]

# Without the OCV derate
unset_timing_derate

if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set missing [unannotated_drivers]
if {[llength $missing]} {
  stop "[llength $missing] drivers without parasitics, such as [lindex $missing 0]"
}

# Sinks: register clock pins and both clock pins of every macro
set sinks [all_registers -clock core_clk -clock_pins]
set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *]
set expected_macros [expr {$level eq "block" ? 64 : 8}]
if {[llength $macros] != $expected_macros} {
  stop "[llength $macros] register file macros found, $expected_macros expected"
}
foreach macro $macros {
  foreach name {rclk wclk} {
    lappend sinks [get_pins -of_objects $macro -filter "name == $name"]
  }
}

# Latest rising arrival at each sink, which is its insertion delay from clk
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    stop "core_clk does not reach [get_full_name $pin]"
  }
  return $time
}

set arrivals {}
foreach pin $sinks {
  dict set arrivals [get_full_name $pin] [arrival $pin]
}
if {![dict size $arrivals]} {
  stop "no sink of core_clk found"
}

# Arrival at the cell behind a clock pin
proc entry_arrival {net} {
  set times {}
  foreach pin [get_pins -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend times [arrival $pin]
    }
  }
  if {![llength $times]} {
    stop "no cell behind clock net [get_full_name $net]"
  }
  return [tcl::mathfunc::min {*}$times]
}

proc spread {times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [list $high [expr {$high - $low}]]
}

proc mean {times} {
  return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

lassign [spread [dict values $arrivals]] insertion skew
set figures [format "insertion %.1f ps, skew %.1f ps over %d sinks at %s" \
  $insertion $skew [dict size $arrivals] $corner]

# One slice alone: its share, for information
if {$level eq "slice"} {
  set pin_arrival [entry_arrival [get_nets clk]]
  puts [format "CLOCK DOMAIN SLICE: insertion %.1f ps from the slice pin (share 250 ps), skew %.1f ps (share 60 ps) over %d sinks at %s" \
    [expr {$insertion - $pin_arrival}] $skew [dict size $arrivals] $corner]
  exit 0
}

# Sinks of each slice copy and of the top
set slice_times {}
set top_times {}
dict for {name time} $arrivals {
  if {[regexp {^gen_slice\\?\[([0-9]+)\\?\]\.u_slice/} $name -> index]} {
    dict lappend slice_times $index $time
  } else {
    lappend top_times $time
  }
}
if {[dict size $slice_times] != 8 || ![llength $top_times]} {
  stop "sinks found in [dict size $slice_times] slice copies and [llength $top_times] at the top"
}

# Each copy, measured from the cell behind its clock pin
set pin_times {}
set all_slice_times {}
foreach index [lsort -integer [dict keys $slice_times]] {
  set times [dict get $slice_times $index]
  lappend all_slice_times {*}$times
  set pin_time [entry_arrival [get_nets "gen_slice\\\[$index\\\].u_slice/clk"]]
  lappend pin_times $pin_time
  lassign [spread $times] latest slice_skew
  puts [format "slice %d: pin %.1f ps, insertion %.1f ps from the pin (share 250 ps), skew %.1f ps (share 60 ps)" \
    $index $pin_time [expr {$latest - $pin_time}] $slice_skew]
}

# Top shares, for information
set slice_mean [mean $all_slice_times]
set top_offset 0
foreach time $top_times {
  set top_offset [expr {max($top_offset, abs($time - $slice_mean))}]
}
lassign [spread $pin_times] latest pin_spread
puts [format "slice pins spread %.1f ps (share 20 ps), top flops up to %.1f ps from the slice mean of %.1f ps (share 20 ps)" \
  $pin_spread $top_offset $slice_mean]

report_clock_latency -clock core_clk

if {$top_parasitics ne "extracted"} {
  append figures ", top parasitics $top_parasitics"
}
if {$insertion > 600 || $skew > 100} {
  puts "$check_name FAIL: $figures (limits 600 ps and 100 ps)"
  exit 1
}
if {$top_parasitics ne "extracted"} {
  puts "$check_name ESTIMATE ONLY: $figures"
  exit 0
}
puts "$check_name PASS: $figures"
exit 0
