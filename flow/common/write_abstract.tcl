# Timing view of a block at one corner, and its LEF. Each corner gets a session
# of its own: with several corners loaded, a fast view takes the slow clock-to-output.
# The SDC is read with abstract_view set, so that it drives no port: the top's own
# drivers are timed into the view instead of the outside buffer.

set corner $::env(ABSTRACT_CORNER)
set design $::env(DESIGN_NAME)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}

# From the clock tree on, the view carries the tree's latency and the port budgets
# refer to its mean arrival. A routed database is read with its extracted parasitics.
set source $::env(ABSTRACT_SOURCE)
set tree_built [expr {![string match {[123]_*} $source]}]
read_db $::env(RESULTS_DIR)/$source.odb
set abstract_view 1
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$source.spef]} {
  read_spef $::env(RESULTS_DIR)/$source.spef
} else {
  estimate_parasitics -placement
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# The view carries no source latency; the top's tree supplies it.
set_clock_latency -source 0 [all_clocks]

# The writer times every clock arc at the one slew set on the clock port and writes the
# constraints as scalars, so the view is made at the slew that the top delivers.
set_input_transition $::env(ABSTRACT_CLOCK_SLEW) [get_ports clk]
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name ${design}_$corner $::env(ABSTRACT_DIR)/${design}_$corner.lib
source $::env(PROJECT_DIR)/flow/common/view_margins.tcl
view_margins $::env(ABSTRACT_DIR)/${design}_$corner.lib $::env(VIEW_CHECK_SLEWS)
source $::env(PROJECT_DIR)/flow/common/view_slew_limit.tcl
view_slew_limit $::env(ABSTRACT_DIR)/${design}_$corner.lib $::env(VIEW_INPUT_SLEW) clk

if {$::env(ABSTRACT_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef
}
