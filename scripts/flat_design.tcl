# Flat design for OpenSTA at one corner: the top's netlist with the eight slice copies
# bound to the slice's final netlist, or the slice alone (CHECK_LEVEL=slice)

proc stop {message} {
  puts "$::check_name FAIL: $message"
  exit 1
}

proc input_file_path {path} {
  if {![file readable $path] || [file size $path] == 0} {
    stop "$path is missing or empty"
  }
  return $path
}

proc input_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "$variable is not set"
  }
  return [input_file_path $::env($variable)]
}

set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
if {$corner ni {SS TT FF}} {
  stop "unknown corner $corner"
}
sta::set_thread_count $::env(CHECK_THREADS)

# Inputs
set slice_netlist [input_file SLICE_NETLIST]
set slice_spef [input_file SLICE_SPEF]
if {$level eq "block"} {
  set top_netlist [input_file TOP_NETLIST]
  set top_spef [input_file TOP_SPEF]
}

# Liberty of every Vt, the releases that the flow reads, and the register file macro
set lib_dir [input_file KIT_LIB_DIR]
foreach vt $::env(CHECK_VTS) {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_${release}.lib*]
    if {[llength $files] != 1} {
      stop "no single Liberty file of $family ${vt}VT at $corner in $lib_dir"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty [input_file MACRO_LIB]

# Netlists. A cell without Liberty or module stops the link.
read_verilog $slice_netlist
if {$level eq "block"} {
  read_verilog $top_netlist
  set top_cell seginus_vrf
} else {
  set top_cell vrf_slice
}
if {![link_design -no_black_boxes $top_cell]} {
  stop "the netlists of $top_cell do not link"
}

# Parasitics, one slice SPEF for every copy
if {$level eq "block"} {
  read_spef $top_spef
  set copies [get_cells -filter "ref_name == vrf_slice" *]
  if {[llength $copies] != 8} {
    stop "[llength $copies] slice instances in the top netlist, 8 expected"
  }
  foreach copy $copies {
    read_spef -path [string map {[ \\[ ] \\]} [get_full_name $copy]] $slice_spef
  }
} else {
  read_spef $slice_spef
}

# Constraints of the mode. The SDC picks its mode from SIGNOFF_MODE, and at_mean_arrival
# takes propagated latencies once clock_tree_built is set. They come after the parasitics,
# so that the port reference is the register nearest the mean arrival on the extracted
# clock wires. Read before them, it was chosen on unloaded wires and came 22 ps early.
set mode $::env(CHECK_MODE)
set ::env(SIGNOFF_MODE) $mode
set clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc [input_file_path $sdc]
}
set_propagated_clock [all_clocks]

# Every driver with a load must carry parasitics.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set missing {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      stop "unparsed line in the parasitic annotation report: $line"
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend missing $name
    }
  }
  return $missing
}

set top_parasitics extracted
if {$level eq "block" && $::env(TOP_PARASITICS) eq "estimated"} {
  set top_parasitics "estimated from placement"
}
