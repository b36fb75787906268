source [file join [file dirname [info script]] read_design.tcl]
source $flow_dir/checks.tcl

set ::clock_tree_built 1
load_stage 4_global both
set_propagated_clock [all_clocks]

# guides again from the saved global routes
set_routing_layers -signal $route_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route

# detailed route
lassign [split $route_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set antenna_count [check_antennas -report_file $build_dir/antenna.rpt]
if {$antenna_count > 0} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_placement
  global_connect
  detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  set antenna_count [check_antennas -report_file $build_dir/antenna.rpt]
}
save_stage 5_route

# timing on extracted wires
set_extraction_rules_file $rc_rules
extract_parasitics -for_timing -ext_model_file $rc_rules
foreach name $corner_names {
  puts [format "routed %s setup_wns %.3f setup_tns %.3f hold_wns %.3f" $name \
    [worst_slack -max -corner $name] [total_negative_slack -max -corner $name] [worst_slack -min -corner $name]]
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/route_paths.rpt
report_checks -path_delay min -group_path_count 5 >> $build_dir/route_paths.rpt
puts "antenna violations $antenna_count"
check_end
