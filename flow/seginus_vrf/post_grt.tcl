# Slew repair again after timing repair on the global routes. Setup repair removes
# buffers (548 in top-grt-10) and hold repair adds them, and nothing looked at slew after
# that: the routed top-final-10 had 2,112 memory-return data inputs and scan enables over
# the 320 ps limit at SS. The guides are written again for the nets that changed.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
