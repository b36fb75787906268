source [file join [file dirname [info script]] read_design.tcl]
source $flow_dir/checks.tcl

# hold in a test mode: MODE, FROM and TO in the environment
# Shift and capture time every register on the scan clock through the test
# clock muxes, so their hold paths are seen only with their own constraints.
set mode $::env(MODE)
set sdc_file $root_dir/constraints/maesteg_$mode.sdc
set ::clock_tree_built 1
load_stage $::env(FROM) both
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
puts [format "mode %s before: setup_wns %.3f hold_wns %.3f" $mode [worst_slack -max] [worst_slack -min]]

if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}
hold_margin_at_macros
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
global_connect
if {[catch {check_placement -verbose -report_file_name $build_dir/hold_${mode}_placement.rpt} message]} {
  check_fail "illegal placement: $message"
}
save_stage $::env(TO)

estimate_parasitics -placement
report_checks -path_delay min -group_path_count 5 > $build_dir/hold_$mode.rpt
foreach name $corner_names {
  puts [format "mode %s corner %s setup_wns %.3f hold_wns %.3f" $mode $name \
    [worst_slack -max -corner $name] [worst_slack -min -corner $name]]
}
check_end
