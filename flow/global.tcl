source [file join [file dirname [info script]] read_design.tcl]
source $flow_dir/checks.tcl

load_stage 1_floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement, for the chain order
global_placement -density $place_density -pad_left 1 -pad_right 1
save_stage 2_1_global

source $flow_dir/scan_stitch.tcl
save_stage 2_2_stitched

global_placement -timing_driven -incremental -density $place_density -pad_left 1 -pad_right 1
save_stage 2_3_global_timing

# what the integration flow stops on
check_constraints $sdc_file
check_endpoints $build_dir/unconstrained.rpt
check_macros
check_supplies $build_dir global
check_end
