set constraints [file dirname [info script]]
source $constraints/clocks.sdc
source $constraints/derates.sdc

# test straps
# Both test pins are held low in operation, which keeps every clock mux on
# its functional clock and every scan flop on its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints/pads.sdc
source $constraints/ports.sdc
source $constraints/crossings.sdc
