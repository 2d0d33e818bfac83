# Routing helpers shared by the ECO stages of both levels

proc eco_rip {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The detailed router on a routed database. A pin that it finds without an access point
# (DRT-1231, on nets the ECO did not touch) gets its net's wires removed, and the router
# runs again, up to four times. Returns the router's count of violations.
proc eco_detailed_route {drc_report args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    # The router's message names the pin, while the Tcl error carries only its code, so
    # the router's output goes to a file beside its report as well as to the log, and is
    # read back from there; the log shows the router's progress as it runs.
    set output_file $drc_report.attempt$attempt.log
    utl::teeFileBegin $output_file
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1 {*}$args} message]
    utl::teeFileEnd
    set file [open $output_file]
    set output [read $file]
    close $file
    if {!$failed} {
      break
    }
    if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
      utl::error FLW 780 "routing ECO stopped: $message"
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 781 "routing ECO stopped on pin $pin_name, which is not in the design"
    }
    utl::warn FLW 782 "pin $pin_name without an access point; its net [[$iterm getNet] getName] is routed again"
    global_route -start_incremental
    eco_rip [$iterm getNet]
    global_route -end_incremental
  }
  return [detailed_route_num_drvs]
}
