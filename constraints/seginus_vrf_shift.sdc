# Scan shift mode
# Shift holds test_mode high, which opens every clock gate and takes the resets from the pins.
# scan_en stays free, so that its own paths are timed with shift and capture alike.
set_case_analysis 1 [get_ports test_mode]
