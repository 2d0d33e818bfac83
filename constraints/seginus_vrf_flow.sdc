# Seginus-VRF top level in the flow, times in ps
source [file join $::env(TOP_SDC_DIR) seginus_vrf.sdc]

# Test controls
# test_mode only changes with the clocks stopped, and sign-off holds it by case analysis in
# every mode. Left free here, it times the reset bypass as a core input into every reset and
# into the gated ready and valid outputs, and repair chases those paths instead of real ones.
set_case_analysis 0 [get_ports test_mode]

# scan_en switches only in shift, where sign-off times it against its 4 ns budget. The flow
# keeps it free so that shift paths get hold repair, and gives its tree the whole core period.
set_input_delay {*}$core -max 0 [get_ports scan_en]

# Slice outputs
# The slices' views launch their outputs later than flat timing does: on top-final-28L at
# FF, slice 4's bist_fail register reached the top's bist_fail[34] 11.6 ps earlier flat
# (hold -2.0 ps) than through the view (9.6 ps). The slices' early arcs take five points
# more derate than sign-off's, about 13 ps there, so that repair leaves that room.
set_timing_derate -early -cell_delay 0.90 [get_cells -filter "ref_name == vrf_slice" *]
