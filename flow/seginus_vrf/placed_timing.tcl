# Placed timing of the top: the flow's constraints (functional mode, test_mode held at 0),
# ideal clocks and placement parasitics, read from the legal placement before any timing
# repair. Setup is worst at SS, which the max reports therefore show. Run inside the
# flow's environment with the placed database open.

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "PLACED TIMING [file tail $::env(ODB_FILE)]"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -to [get_ports {scan_out*}] -group_path_count 100 -format end -digits 1
report_checks -path_delay max -digits 1
