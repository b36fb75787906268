source [file join [file dirname [info script]] read_design.tcl]

# worst setup path of each class of the plan's budget, in one mode at the
# slow corner: on sign-off's wires from the ECO stage on, else on the
# global route's estimate
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_eco"}]
set sdc_file $root_dir/constraints/maesteg_$mode.sdc
if {$stage == "7_eco"} {
  load_signoff_corner $stage slow $build_dir/eco_wires/slow.spef
} else {
  read_views_corners
  read_db $build_dir/$stage.odb
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  if {[string match 4_* $stage]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

proc pins {pattern} {
  get_pins -quiet -hierarchical $pattern
}

# class: name, then -from and -to objects (an empty list leaves one out)
set classes [list \
  bank_read [pins u_core/u_bank*/u_macro/*CLK] [pins u_core/u_cmp_bank*/captured*/D] \
  lanes {} [pins u_core/u_datapath/g_lane*/D] \
  lane_to_best_two {} [pins u_core/u_datapath/u_best_two*/D] \
  bank_inputs {} [pins u_core/u_bank*/u_macro/*] \
  search_issue {} [pins u_core/u_datapath/u_search_issue*/D] \
  bist_compare {} [pins u_core/u_cmp_*/fail*/D] \
  bist_control {} [pins u_core/u_mbist*/D] \
  factor_tables [pins u_core/u_factor_*/u_macro/*CLK] [pins u_core/u_cmp_factor_*/captured*/D] \
  factor_inputs {} [pins u_core/u_factor_*/u_macro/*] \
  fifo_read [pins u_core/u_stub_ram/u_macro/*CLK] {} \
  fifo_inputs {} [pins u_core/u_stub_ram/u_macro/*] \
  stub_tx {} [pins u_core/u_stub_tx*/D] \
  stub_outputs {} [get_ports stub_data*] \
  front_end_inputs [get_ports {fe_* rst_n}] {} \
  ring_crossings [get_clocks ring_clk] {} \
  ring_reset [get_ports ring_rst_n] {} \
  to_ring {} [get_clocks ring_clk] \
  clock_gate_enables {} [pins u_core/*_gate/u_cell/GATE] \
]

# each bank's worst read, whatever register takes it
for {set bank 0} {$bank < 8} {incr bank} {
  lappend classes bank${bank}_read [pins u_core/u_bank$bank/u_macro/*CLK] {}
}

set report [open $build_dir/path_classes_${stage}_$mode.txt w]
puts $report [format "%-18s %8s  %s" class slack_ns "start -> end"]
foreach {name from to} $classes {
  set options {}
  if {[llength $from] > 0} {
    lappend options -from $from
  }
  if {[llength $to] > 0} {
    lappend options -to $to
  }
  set path [find_timing_paths -path_delay max {*}$options -sort_by_slack]
  if {[llength $path] == 0} {
    puts $report [format "%-18s %8s  no path" $name -]
    continue
  }
  set path [lindex $path 0]
  puts $report [format "%-18s %8.3f  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
puts [read [set file [open $build_dir/path_classes_${stage}_$mode.txt]]]
close $file
