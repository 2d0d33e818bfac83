# Two-register block for the view margin check (ps)
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_propagated_clock [get_clocks core_clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_input_delay -clock core_clk -max 300 [get_ports {d e}]
set_input_delay -clock core_clk -min 0 [get_ports {d e}]
set_output_delay -clock core_clk -max 300 [get_ports q]
set_output_delay -clock core_clk -min 0 [get_ports q]
set_load 4 [all_outputs]
