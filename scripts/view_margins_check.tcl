# Tabled view of a two-register block, written and then checked by view_margins.
# With CHECK_BAD set, one written setup value is moved by 10 ps first, and the check
# must stop.

read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_CELL_LEF)
read_liberty $::env(CHECK_INVBUF_LIB)
read_liberty $::env(CHECK_SEQ_LIB)
read_verilog tests/cases/view_margins/block.v
link_design block
read_sdc tests/cases/view_margins/block.sdc
set_input_transition 20 [get_ports clk]

set out $::env(CHECK_OUT)
write_timing_model -library_name block $out

if {$::env(CHECK_BAD)} {
  set file [open $out]
  set text [read $file]
  close $file
  set at [string first "timing_type : setup_rising;" $text]
  if {$at < 0 || ![regexp -start $at -indices {values\("([-0-9.]+)"\)} $text -> span]} {
    puts "VIEW MARGINS FAIL: no setup value to move in $out"
    exit 1
  }
  lassign $span first last
  set value [string range $text $first $last]
  set text [string replace $text $first $last [format %.5f [expr {$value + 10}]]]
  set file [open $out w]
  puts -nonewline $file $text
  close $file
}

source flow/common/view_margins.tcl
if {[catch {view_margins $out {0 25 50 100 150}} message]} {
  puts "VIEW MARGINS FAIL: $message"
  exit 1
}

# The tabled view must parse
read_liberty $out
set file [open $out]
set text [read $file]
close $file
if {![regexp {pin\("d"\).*?setup_rising;\s*rise_constraint\(view_check_slew\) \{\s*values\("([^"]+)"\)} $text -> row]} {
  puts "VIEW MARGINS FAIL: no tabled setup constraint of d"
  exit 1
}
puts "view_margins: d setup rise $row"
puts "VIEW MARGINS PASS: $message constraints tabled"
