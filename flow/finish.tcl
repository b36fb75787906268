source [file join [file dirname [info script]] read_design.tcl]
source $flow_dir/checks.tcl

set ::clock_tree_built 1
load_stage 5_route both
set_propagated_clock [all_clocks]

# filler cells
# Plain fill only: the kit's decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
if {[catch {check_placement -verbose -report_file_name $build_dir/final_placement.rpt} message]} {
  check_fail "illegal placement: $message"
}
check_supplies $build_dir

# router checks on the finished layout
detailed_route -check_only -output_drc $build_dir/final_drc.rpt -verbose 1
set violations [regexp -all -line {^violation type} [read [set file [open $build_dir/final_drc.rpt]]]]
close $file
set antennas [check_antennas -report_file $build_dir/final_antenna.rpt]
save_stage 6_final

# final netlist without the cells that carry no logic
set layout_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {COVER PAD_SPACER} || [string match sg13g2_fill_* [$master getName]]} {
    lappend layout_only [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $layout_only] $build_dir/6_final.v

# timing on extracted wires
set_extraction_rules_file $rc_rules
extract_parasitics -for_timing -ext_model_file $rc_rules
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/final_paths.rpt
report_checks -path_delay min -group_path_count 5 >> $build_dir/final_paths.rpt
set summary [open $build_dir/final_summary.txt w]
foreach name $corner_names {
  puts $summary [format "%s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f" $name \
    [worst_slack -max -corner $name] [total_negative_slack -max -corner $name] [worst_slack -min -corner $name]]
}
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
close $summary
report_design_area > $build_dir/final_area.rpt
puts [read [set file [open $build_dir/final_summary.txt]]]
close $file
check_end
