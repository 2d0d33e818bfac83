# Slack at each corner, with the extracted parasitics read for each of them
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_tns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
