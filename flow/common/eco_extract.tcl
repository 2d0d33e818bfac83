# Extracted parasitics of the routed database for an ECO stage, in a session of its own:
# extract_parasitics drops the router's patches from the database in memory, so the
# session that extracts never writes the database. The SPEF goes to ECO_SPEF, and the
# worst slack at both corners to the log.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
utl::info FLW 790 [format "ECO EXTRACT worst setup %.2f ps, worst hold %.2f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
