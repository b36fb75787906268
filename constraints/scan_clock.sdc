# scan clock
# In test mode the clock muxes hand every domain to clk_core, so this one
# clock times shift and capture alike.
set scan_period 40.0
create_clock -name scan_clk -period $scan_period [get_ports clk_core]
set_clock_uncertainty -setup [format %.3f [expr {0.03 * $scan_period}]] [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
