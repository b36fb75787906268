source [file join [file dirname [info script]] read_design.tcl]
source $flow_dir/checks.tcl

load_stage 2_3_global_timing
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
repair_design
save_stage 2_4_repaired

# settings of the router's own, from its folder of tool files
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}
repair_timing -setup
save_stage 2_5_timing_repaired

detailed_placement
if {[catch {check_placement -verbose -report_file_name $build_dir/placement.rpt} message]} {
  check_fail "illegal placement: $message"
}
check_supplies $build_dir
save_stage 2_place

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/place_paths.rpt
report_wns > $build_dir/place_wns.rpt
report_tns > $build_dir/place_tns.rpt
report_worst_slack -min >> $build_dir/place_wns.rpt
report_design_area > $build_dir/place_area.rpt
check_end
