# Derated setup and hold constraints of a block's timing view
#
# write_timing_model sets the SDC's derates aside and takes each input with a sharp
# edge. A parent derates the view's delay arcs but never its check arcs. Each scalar
# setup and hold constraint therefore becomes a table over the data pin's transition,
# shifted at each point by what the derates and that edge change in the block's own
# slack from the pin. The session must hold the SDC that wrote the view, and the view
# file must be as written.

proc view_pin_slacks {pins clock} {
  set slacks [dict create]
  foreach pin $pins {
    set name [get_full_name $pin]
    foreach edge {rise fall} {
      foreach end [find_timing_paths -${edge}_from $pin -to $clock -path_delay min_max \
                     -group_path_count 1 -endpoint_path_count 1] {
        set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
        set slack [get_property $end slack]
        if {![dict exists $slacks $check $name $edge] || $slack < [dict get $slacks $check $name $edge]} {
          dict set slacks $check $name $edge $slack
        }
      }
    }
  }
  return $slacks
}

proc view_margins {path slews} {
  set inputs [all_inputs -no_clocks]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] [get_full_name $clock]
    }
  }

  # Pins with a check to each clock port in the written view
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set checked [dict create]
  set pin ""
  set related ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type : (setup|hold)_rising;} $line] && $pin ne ""} {
      dict set checked $related $pin 1
    }
  }
  set ports [dict create]
  foreach input $inputs {
    dict set ports [get_full_name $input] $input
  }

  # Each input launched at its clock's ideal edge, and no output checked
  unset_input_delay $inputs
  unset_output_delay [all_outputs]

  # Derated slacks at each transition, and the underated ones at a sharp edge
  set slacks [dict create]
  foreach state {derated sharp} {
    if {$state eq "sharp"} {
      unset_timing_derate
      set state_slews {0}
    } else {
      set state_slews $slews
    }
    dict for {port clock} $clock_ports {
      if {![dict exists $checked $port]} {
        continue
      }
      set pins {}
      foreach name [dict keys [dict get $checked $port]] {
        if {![dict exists $ports $name]} {
          error "$path: $name has a check to $port but is no data input"
        }
        lappend pins [dict get $ports $name]
      }
      unset_input_delay $inputs
      set_input_delay 0 -clock $clock $inputs
      foreach slew $state_slews {
        set_input_transition $slew $inputs
        set key [expr {$state eq "sharp" ? "sharp" : $slew}]
        dict for {check values} [view_pin_slacks $pins [get_clocks $clock]] {
          dict set slacks $port $check $key $values
        }
      }
    }
  }

  # Each scalar becomes a table. The written value plus the sharp, underated slack
  # is the same for every pin of a clock and check (the period less the setup
  # uncertainty, or less the hold uncertainty), which shows that the two agree.
  set index [join [lmap slew $slews { format %.1f $slew }] ", "]
  set out {}
  set pin ""
  set related ""
  set check ""
  set edge ""
  set patched 0
  set templates 0
  set sums [dict create]
  set shifts [dict create]
  foreach line $lines {
    if {[regexp {^(\s*)lu_table_template\(template_1\)} $line -> indent] && $templates == 0} {
      lappend out "${indent}lu_table_template(view_check_slew) \{"
      lappend out "${indent}  variable_1 : constrained_pin_transition;"
      lappend out "${indent}  index_1(\"$index\");"
      lappend out "${indent}\}"
      incr templates
    } elseif {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type : (setup|hold)_rising;} $line -> name]} {
      set check $name
    } elseif {[regexp {^\s*timing_type : } $line]} {
      set check ""
    } elseif {$check ne "" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\)(.*)$} $line -> indent name tail]} {
      set edge $name
      set line "${indent}${edge}_constraint(view_check_slew)$tail"
    } elseif {$check ne "" && $edge ne "" \
                && [regexp {^(\s*)values\("([-0-9.eE+]+)"\);\s*$} $line -> indent value]} {
      if {![dict exists $clock_ports $related]} {
        error "$path: $pin has a $check constraint to $related, which is no clock source"
      }
      set points {}
      foreach slew [concat sharp $slews] {
        if {![dict exists $slacks $related $check $slew $pin $edge]} {
          error "$path: no $edge $check path from $pin to $related at transition $slew"
        }
      }
      set sharp [dict get $slacks $related $check sharp $pin $edge]
      dict lappend sums "$related $check" [expr {$value + $sharp}]
      foreach slew $slews {
        set shift [expr {$sharp - [dict get $slacks $related $check $slew $pin $edge]}]
        dict lappend shifts "$related $check $slew" $shift
        lappend points [format %.5f [expr {$value + $shift}]]
      }
      set line "${indent}values(\"[join $points {, }]\");"
      incr patched
      set edge ""
    }
    lappend out $line
  }
  if {$patched == 0 || $templates != 1} {
    error "$path: no setup or hold constraint, or no table template, found"
  }
  dict for {key values} $sums {
    set values [lsort -real $values]
    set spread [expr {[lindex $values end] - [lindex $values 0]}]
    if {$spread > 0.5} {
      error "$path: $key constraints disagree with the block's slack by up to $spread ps"
    }
  }
  dict for {key values} $shifts {
    set values [lsort -real $values]
    puts [format "view_margins: %s ps, %d constraints shifted by %.2f to %.2f ps" \
            $key [llength $values] [lindex $values 0] [lindex $values end]]
  }
  set file [open $path w]
  puts -nonewline $file [join $out "\n"]
  close $file
  return $patched
}
