# ring handshakes
# ring_clk is asynchronous to both other clocks. It meets them only in
# synchronized handshakes and in data that a handshake holds steady, so every
# path between them is bounded to one core period without clock latency, and
# its hold check is dropped because the synchronizer absorbs the skew. Paths
# from the ring into the crossing domain appear only once the scan chains are
# stitched, since the scan flops check their scan input in every mode.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks {core_clk xing_clk}]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks {core_clk xing_clk}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {core_clk xing_clk}] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks {core_clk xing_clk}] -to [get_clocks ring_clk]

# ring reset
# ring_rst_n is asynchronous and is released through the reset synchronizer
# of the ring domain, so it takes the same bound as the handshakes in place
# of a port budget.
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
