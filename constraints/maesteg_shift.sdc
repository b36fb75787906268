set constraints [file dirname [info script]]
source $constraints/scan_clock.sdc
source $constraints/derates.sdc

# test straps
# Shift holds test_mode and scan_en high, so every register is on clk_core
# through the clock muxes and takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source $constraints/pads.sdc
source $constraints/scan_ports.sdc
