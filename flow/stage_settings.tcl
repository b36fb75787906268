# clock tree
set clock_root_cell sg13g2_buf_16
set clock_split_cell sg13g2_buf_16
set clock_buffer_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_max_skew 0.2
set clock_delay_cell sg13g2_buf_4
set clock_cell_inset 20.0
set lockup_clock_cell sg13g2_buf_4
set clock_delay_step 0.1
set clock_gate_balance 0.1
# The banks lead the registers, because their read data arrives 6.6 ns after
# their clock at the slow corner and crosses a channel to its capture register.
set bank_clock_lead 1.3

# ECO: read data capture registers keep this much setup on the ECO's own extraction
# The rerouting and hold repair after the delay took up to 12 ps from these
# ends on release 2.3's layout, so the margin stands 50 ps above the 0.2 ns
# that the grade's setup target asks.
set read_capture_margin 0.25
# ECO: a clock leaf whose registers see more slew at slow moves to their middle
set clock_leaf_slew 0.160

# buffers in front of macro pins, outside the halo
# A read data output allows 64 fF, about 250 um of routed wire, so an output
# whose loads lie farther than macro_pin_reach gets its buffer at placement.
# At 50 um the added buffers cost the read paths 0.27 ns at the ECO.
set macro_pin_cell sg13g2_buf_4
set macro_pin_gap 12.0
set macro_pin_reach 100.0
# the read data outputs' Liberty limit
set macro_output_cap 0.064

# repair after the tree
# IHP's SRAM inputs need about 0.1 ns of hold beyond their Liberty figure,
# which the repairs see as hold uncertainty at the macros' clock pins, on top
# of the specification's 50 ps. Other ends keep 30 ps in hand, against the
# 5 ps by which the flow's extraction and sign-off's have differed.
set setup_margin 0.05
set hold_margin 0.03
set macro_hold_margin 0.1
set hold_uncertainty 0.05
# Hold repair on routed wires keeps this much setup slack, so that its delay
# cells go on the short branches of a net rather than before the branch.
set hold_setup_margin 0.25
# The setup round on routed wires repairs every path under the 130 MHz setup
# target of the plan, release 2.0's +0.199 ns at slow.
set eco_setup_margin 0.2

# routing
set route_layers Metal2-Metal5
# Metal5 is the least used layer and the only one over the banks, so it keeps
# nearly all of its tracks. The crowded places are the bank channels' mouths.
set route_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.1}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rc_rules $platform_dir/rcx_patterns.rules

# timing on routed wires as sign-off does it
# Sign-off extracts once with the kit's OpenRCX rules and times the slow
# corner at 1.12 times the nominal wire capacitance and the fast corner at
# 0.88, with the platform's cell Liberty. The ECO stage and its reports use
# the same.
set signoff_rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set corner_cap_scale {slow 1.12 fast 0.88}
set signoff_cell_lib_dir $platform_dir/lib
