set core_period 7.692
set constraints [file dirname [info script]]
source $constraints/clocks.sdc
source $constraints/derates.sdc
source $constraints/pads.sdc
source $constraints/ports.sdc
source $constraints/crossings.sdc

# test pins
# test_mode and scan_en are left free here, so that placement buffers them and
# hold repair sees the shift paths. They are timed on the core clock with the
# tester's 2 ns, which is tighter than shift needs but easy to meet.
set_input_delay -clock [get_clocks core_clk] 2.0 [get_ports {test_mode scan_en}]

# clock muxes
# With test_mode free, clk_core would also reach the crossing and ring
# domains through the test inputs of the clock muxes and time them against
# the wrong clock. It is stopped there, so each domain keeps its own
# functional clock here, and the test modes of sign-off time the rest.
set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] \
  [get_pins {u_core/u_clock_reset/u_xing_mux/u_cell/A1 u_core/u_clock_reset/u_ring_mux/u_cell/A1}]

# The mux selects come from test_mode alone and never switch while the clocks
# run, so their arcs into the clock nets are not timed.
set_disable_timing -from S -to X \
  [get_cells {u_core/u_clock_reset/u_xing_mux/u_cell u_core/u_clock_reset/u_ring_mux/u_cell}]

# reset bypasses
# In operation the reset muxes pass the functional resets. Their other leg
# takes rst_n and ring_rst_n straight to the reset trees in test mode only,
# where the test modes of sign-off time it on the scan clock. With the
# functional clocks it would time rst_n into every core register within one
# core period, so that leg is not timed here.
set_disable_timing -from A1 -to X [get_cells {
  u_core/u_clock_reset/u_chip_reset_mux/u_cell
  u_core/u_clock_reset/u_core_reset_mux/u_cell
  u_core/u_clock_reset/u_ring_reset_mux/u_cell
  u_core/u_clock_reset/u_link_reset_mux/u_cell
}]
