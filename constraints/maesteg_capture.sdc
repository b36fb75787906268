set constraints [file dirname [info script]]
source $constraints/scan_clock.sdc
source $constraints/derates.sdc

# test strap
# Capture keeps test_mode high. Every domain then runs on clk_core, so the
# functional paths between the ring and the other domains are timed as
# ordinary synchronous paths, hold included, and the ring exceptions of the
# functional mode are left out on purpose.
set_case_analysis 1 [get_ports test_mode]

source $constraints/pads.sdc
source $constraints/scan_ports.sdc

# scan enable
# scan_en is left free here as a tester input, so that its tree to every scan
# flop and clock gate is timed for the change between shift and capture,
# setup and hold, at every corner.
set_input_delay -clock [get_clocks scan_clk] -max 16.0 [get_ports scan_en]
set_input_delay -clock [get_clocks scan_clk] -min 2.0 [get_ports scan_en]
