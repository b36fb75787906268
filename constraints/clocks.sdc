# Setup uncertainty is 3% of the period, rounded up to the picosecond.
proc three_percent {period} {
  return [format %.3f [expr {ceil(30.0 * $period - 1e-6) / 1000.0}]]
}

# core clock
# The mode file sets core_period: 7.692 ns for the 130 MHz grade that the
# layout is built for, 8.695 ns for the 115 MHz limits (maesteg_115_*.sdc).
create_clock -name core_clk -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [three_percent $core_period] [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# crossing clock
# The period is exactly three core periods from the same number, because a
# ratio that is off by a picosecond leaves the timer a window of that size
# between the two clocks.
set xing_period [format %.3f [expr {3 * $core_period}]]
create_clock -name xing_clk -period $xing_period [get_ports clk_xing]
set_clock_uncertainty -setup [three_percent $xing_period] [get_clocks xing_clk]
set_clock_uncertainty -hold 0.05 [get_clocks xing_clk]

# core and crossing clocks together
# The board aligns clk_xing to clk_core within 0.5 ns. That misalignment is
# added to the capturing clock's own uncertainty, for setup and hold, and the
# paths between the two clocks stay timed as synchronous.
set board_alignment 0.5
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks xing_clk] -setup \
  [format %.3f [expr {$board_alignment + [three_percent $xing_period]}]]
set_clock_uncertainty -from [get_clocks xing_clk] -to [get_clocks core_clk] -setup \
  [format %.3f [expr {$board_alignment + [three_percent $core_period]}]]
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks xing_clk] -hold \
  [format %.3f [expr {$board_alignment + 0.05}]]
set_clock_uncertainty -from [get_clocks xing_clk] -to [get_clocks core_clk] -hold \
  [format %.3f [expr {$board_alignment + 0.05}]]

# ring clock
set ring_period 100.0
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup [three_percent $ring_period] [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]
