# Input slew limit of a block's timing view

# The writer gives each data input a scalar setup and hold constraint, taken with no
# transition at the pin, and no slew limit. A parent can then bring a slow edge to the
# pin, which both breaks the limit of the block's first cell and delays it past what the
# scalar allows: on top-final-28L, 236 ps at slice 7's rst_n cost 32 ps of setup in flat
# timing that the view did not show. Every input but the clock pin gets max_transition,
# so that the parent repairs the slew and sign-off checks it.
proc view_slew_limit {path limit clock_pins} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set pin ""
  set limited 0
  set out {}
  foreach line $lines {
    lappend out $line
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^(\s*)direction : input;} $line -> indent]} {
      if {[lsearch -exact $clock_pins $pin] < 0} {
        lappend out "${indent}max_transition : $limit;"
        incr limited
      }
      set pin ""
    }
  }
  if {$limited == 0} {
    error "no input pin found in $path"
  }
  set file [open $path w]
  puts -nonewline $file [join $out "\n"]
  close $file
  return $limited
}
