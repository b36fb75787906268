# front-end inputs and reset
# rst_n is timed with the front-end words, so that slot 0 starts on a known
# crossing edge.
set_input_delay -clock [get_clocks xing_clk] -max 13.0 [get_ports {fe_* rst_n}]
set_input_delay -clock [get_clocks xing_clk] -min 2.0 [get_ports {fe_* rst_n}]

# stub outputs
set stub_clock_to_out 12.0
set_output_delay -clock [get_clocks xing_clk] -max [format %.3f [expr {$xing_period - $stub_clock_to_out}]] [get_ports {stub_data[*]}]
set_output_delay -clock [get_clocks xing_clk] -min 0.0 [get_ports {stub_data[*]}]

# ring
set_input_delay -clock [get_clocks ring_clk] -max 45.0 [get_ports ring_in]
set_input_delay -clock [get_clocks ring_clk] -min 0.0 [get_ports ring_in]
set_output_delay -clock [get_clocks ring_clk] -max 45.0 [get_ports ring_out]
set_output_delay -clock [get_clocks ring_clk] -min 0.0 [get_ports ring_out]
