# board drive and load
set digital_inputs [get_ports {clk_core clk_xing ring_clk rst_n ring_rst_n scan_en test_mode ring_in fe_*}]
set digital_outputs [get_ports {stub_data[*] ring_out}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $digital_inputs
set_load 10.0 $digital_outputs
