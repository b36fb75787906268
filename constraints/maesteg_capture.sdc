set constraints [file dirname [info script]]
source $constraints/scan_clock.sdc
source $constraints/derates.sdc

# test straps
# Capture keeps test_mode high and scan_en low. Every domain then runs on
# clk_core, so the functional paths between the ring and the other domains
# are timed as ordinary synchronous paths, hold included, and the ring
# exceptions of the functional mode are left out on purpose.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints/pads.sdc
source $constraints/scan_ports.sdc
