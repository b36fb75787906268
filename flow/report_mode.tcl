# placed timing of one mode at the slow corner: MODE and STAGE in the environment
source [file join [file dirname [info script]] read_design.tcl]
source $flow_dir/checks.tcl

set mode $::env(MODE)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "2_place"}]
set sdc_file $root_dir/constraints/maesteg_$mode.sdc
# stages behind the clock tree are timed with propagated clocks at both
# corners, and routed ones on extracted wires
set stage_number [scan $stage %d]
if {$stage_number >= 3} {
  set ::clock_tree_built 1
  load_stage $stage both
} else {
  load_stage $stage
}
check_constraints $sdc_file
if {$stage_number >= 3} {
  set_propagated_clock [all_clocks]
}
if {$stage_number >= 5} {
  extract_parasitics -for_timing -ext_model_file $rc_rules
} else {
  estimate_parasitics -placement
}

set report $build_dir/timing_${stage}_$mode.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 3 >> $report
set summary [open $build_dir/timing_${stage}_$mode.txt w]
puts $summary "mode $mode"
puts $summary "setup_wns_ns [format %.3f [worst_slack -max]]"
puts $summary "setup_tns_ns [format %.3f [total_negative_slack -max]]"
puts $summary "hold_wns_ns [format %.3f [worst_slack -min]]"
foreach path [find_timing_paths -path_delay max -group_path_count 1] {
  set clock [get_property $path endpoint_clock]
  set clock_name [expr {$clock == "" ? "none" : [get_name $clock]}]
  puts $summary "setup_worst $clock_name [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]"
}
foreach miss $::strict_misses {
  puts $summary "constraint_matches_nothing {$miss}"
}
close $summary
puts [read [set file [open $build_dir/timing_${stage}_$mode.txt]]]
close $file
