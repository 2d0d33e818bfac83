# A slice copy whose clock enters 500 ps late: the cell behind the clock pin of
# gen_slice[3] (of the slice itself when it is timed alone) is given 500 ps more delay.

if {$level eq "block"} {
  set clock_net [get_nets {gen_slice\[3\].u_slice/clk}]
} else {
  set clock_net [get_nets clk]
}
foreach pin [get_pins -of_objects $clock_net] {
  if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
    set cell [get_cells -of_objects $pin]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set delay [expr {[get_property $output arrival_max_rise] - [get_property $pin arrival_max_rise] + 500}]
    set_assigned_delay -cell -from $pin -to $output $delay
    puts "slowed [get_full_name $cell] to [format %.0f $delay] ps"
  }
}
