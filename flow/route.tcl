source [file join [file dirname [info script]] read_design.tcl]
source $flow_dir/checks.tcl

set ::clock_tree_built 1
load_stage 3_cts both
set_propagated_clock [all_clocks]

# global route
# Metal1 carries the rails and cell pins, so routes start on Metal2. The
# adjustments keep Metal2 and Metal3 free enough for pin access.
set_routing_layers -signal $route_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/congestion.rpt -verbose
save_stage 4_1_global_route

estimate_parasitics -global_routing
foreach name $corner_names {
  puts [format "global route %s setup_wns %.3f setup_tns %.3f hold_wns %.3f" $name \
    [worst_slack -max -corner $name] [total_negative_slack -max -corner $name] [worst_slack -min -corner $name]]
}

# repair on global routes
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}
hold_margin_at_macros
global_route -start_incremental
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repaired.rpt
global_connect

# antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose -report_file_name $build_dir/route_placement.rpt
global_connect
save_stage 4_global

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/global_route_paths.rpt
report_checks -path_delay min -group_path_count 5 >> $build_dir/global_route_paths.rpt
foreach name $corner_names {
  puts [format "repaired %s setup_wns %.3f setup_tns %.3f hold_wns %.3f" $name \
    [worst_slack -max -corner $name] [total_negative_slack -max -corner $name] [worst_slack -min -corner $name]]
}
check_end
