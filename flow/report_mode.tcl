# placed timing of one mode at the slow corner: MODE and STAGE in the environment
source [file join [file dirname [info script]] read_design.tcl]
source $flow_dir/checks.tcl

set mode $::env(MODE)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "2_place"}]
set sdc_file $root_dir/constraints/maesteg_$mode.sdc
load_stage $stage
check_constraints $sdc_file
estimate_parasitics -placement

set report $build_dir/timing_$mode.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 3 >> $report
set summary [open $build_dir/timing_$mode.txt w]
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
puts [read [set file [open $build_dir/timing_$mode.txt]]]
close $file
