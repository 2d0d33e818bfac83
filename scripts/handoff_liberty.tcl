# Timing model of a level's final database at one corner, for hand-off

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# No outside driver on the inputs, so that the parent's own drivers are timed into the
# model instead of the constraints' buffer: the slice's SDC leaves it out in an abstract
# view, and the top's call is set aside here.
set abstract_view 1
proc ::set_driving_cell {args} {}
set clock_tree_built 1

# The writer sets every port delay aside, and view_margins sets its own input delays,
# which OpenSTA cannot do over one with a reference pin: the constraints' port delays
# are left out of this session.
rename ::set_input_delay ::handoff_set_input_delay
proc ::set_input_delay {args} {}
foreach sdc $::env(HANDOFF_SDC) {
  read_sdc $sdc
}
rename ::set_input_delay {}
rename ::handoff_set_input_delay ::set_input_delay
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The writer times every clock arc at the one slew set on the clock port and writes the
# constraints as scalars, so each clock port gets the slew that it is given in use.
dict for {port slew} $::env(HANDOFF_CLOCK_SLEWS) {
  set_input_transition $slew [get_ports $port]
}
write_timing_model -library_name [file rootname [file tail $::env(HANDOFF_OUT)]] $::env(HANDOFF_OUT)
if {$::env(HANDOFF_MARGINS)} {
  source flow/common/view_margins.tcl
  view_margins $::env(HANDOFF_OUT) $::env(VIEW_CHECK_SLEWS)
}
source flow/common/view_slew_limit.tcl
view_slew_limit $::env(HANDOFF_OUT) $::env(VIEW_INPUT_SLEW) [dict keys $::env(HANDOFF_CLOCK_SLEWS)]
