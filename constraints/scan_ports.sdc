# test pins
# Every data pin gets the tester's 16 ns each way, with 2 ns of input hold.
# clk_xing and ring_clk are left out because the clock muxes ignore them in
# test mode.
set tester_inputs [get_ports {rst_n ring_rst_n ring_in fe_*}]
set tester_outputs [get_ports {stub_data[*] ring_out}]
set_input_delay -clock [get_clocks scan_clk] -max 16.0 $tester_inputs
set_input_delay -clock [get_clocks scan_clk] -min 2.0 $tester_inputs
set_output_delay -clock [get_clocks scan_clk] -max 16.0 $tester_outputs
set_output_delay -clock [get_clocks scan_clk] -min 0.0 $tester_outputs
