# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# analog pads
# The kit gives sg13g2_IOPadAnalog the same placeholder arcs at every corner,
# so it takes the derate of a cell that has a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sg13g2_IOPadAnalog]
