source [file join [file dirname [info script]] read_design.tcl]
source $flow_dir/checks.tcl
source $flow_dir/clock_trees.tcl

load_stage 2_place both
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_location {pin} {
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# sinks of the core clock pad
set pad [get_cells -of_objects [get_nets -of_objects [get_ports clk_core]]]
set core_pad_net [output_net $pad]
# The BIST clock gate and the test clock muxes take the tap branch; the
# clock gates of registers are sinks of the register tree. The FIFO's write
# port joins the register tree too: its inputs come from registers, and the
# bank lead is needed only on reads into registers.
set clock_control_cells {
  u_core/u_clock_reset/u_bist_gate/u_cell
  u_core/u_clock_reset/u_xing_mux/u_cell
  u_core/u_clock_reset/u_ring_mux/u_cell
}
set macro_pins {}
set tap_pins {}
set register_pins {}
set register_gates {}
foreach pin [get_pins -of_objects $core_pad_net -filter "direction==input"] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[get_full_name $pin] == "u_core/u_stub_ram/u_macro/A_CLK"} {
    lappend register_pins $pin
  } elseif {[string match RM_IHPSG13_* $master]} {
    lappend macro_pins $pin
  } elseif {[get_full_name $cell] in $clock_control_cells} {
    lappend tap_pins $pin
  } else {
    lappend register_pins $pin
    if {[string match sg13g2_slgcp* $master]} {
      lappend register_gates $cell
    }
  }
}

# clock control cells
# The BIST clock gate and the crossing clock mux stand beside the core and
# crossing clock pads, and the ring clock mux beside the ring clock pad, so
# that no slow pad edge or small gate drives a long wire into a tree.
proc pad_pin_location {port} {
  set pad [get_cells -of_objects [get_nets -of_objects [get_ports $port]]]
  return [pin_location [get_pins -of_objects $pad -filter "direction==output"]]
}

proc move_to {cell location} {
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $location x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

set core_mid_x [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2.0 / $dbu}]
foreach {cell port} {
  u_core/u_clock_reset/u_bist_gate/u_cell clk_core
  u_core/u_clock_reset/u_xing_mux/u_cell clk_xing
  u_core/u_clock_reset/u_ring_mux/u_cell ring_clk
} {
  lassign [pad_pin_location $port] x y
  set inward [expr {$x < $core_mid_x ? $clock_cell_inset : -$clock_cell_inset}]
  move_to [get_cells $cell] [list [expr {$x + $inward}] $y]
}
detailed_placement

# The pad drives three buffers beside it: one for the bank branch, one for the
# register tree and one for the clock pins of the BIST gate and the test
# clock muxes. The gated and muxed trees then start as early as the register
# tree and are matched to it below.
set pad_location [pin_location [get_pins -of_objects $pad -filter "direction==output"]]
set core_root [insert_buffer -buffer_cell $clock_split_cell -load_pins $register_pins \
  -location $pad_location -buffer_name core_clock_root -net_name core_clock]
set bank_root [insert_buffer -buffer_cell $clock_split_cell -load_pins $macro_pins \
  -location $pad_location -buffer_name bank_clock_root -net_name bank_clock]
set tap_root [insert_buffer -buffer_cell $clock_split_cell -load_pins $tap_pins \
  -location $pad_location -buffer_name tap_clock_root -net_name tap_clock]
set bank_net [output_net $bank_root]
set ring_tap [get_pins u_core/u_clock_reset/u_ring_mux/u_cell/A1]
insert_buffer -buffer_cell $clock_split_cell -load_pins $ring_tap -location [pin_location $ring_tap] \
  -buffer_name ring_tap_root -net_name ring_tap

# clock trees
# Each tree is built alone from its root net: the bank branch, the register
# net and the nets behind the BIST clock gate and the two test clock muxes.
# The bank branch carries only the macros' clock pins, so that the banks can
# be clocked ahead of the registers that capture their read data. Clusters
# hold at most 8 sinks, the kit's fanout limit. The trees wait for no other
# tree here, because they are matched to the register tree by hand below.
set core_net [output_net $core_root]
set root_nets [list register $core_net bank $bank_net]
# the gate and the muxes are small cells, so each gets a strong buffer beside it
foreach {name gate} {
  bist u_core/u_clock_reset/u_bist_gate/u_cell
  xing u_core/u_clock_reset/u_xing_mux/u_cell
  ring u_core/u_clock_reset/u_ring_mux/u_cell
} {
  set output [get_pins -of_objects [get_cells $gate] -filter "direction==output"]
  set drive [insert_buffer -buffer_cell $clock_root_cell -net [get_nets -of_objects $output] \
    -location [pin_location $output] -buffer_name ${name}_clock_root -net_name ${name}_clock]
  lappend root_nets $name [output_net $drive]
}
set tree_nets {}
foreach {name net} $root_nets {
  lappend tree_nets [get_full_name $net]
}
# The trees behind the register clock gates are built first. The register
# tree then sees the delay behind each gate and taps the gate that much
# earlier; built in one call, it took the gates for ordinary sinks.
set gated_nets {}
foreach gate $register_gates {
  lappend gated_nets [get_full_name [output_net $gate]]
}
puts "register clock gates: [llength $register_gates]"
clock_tree_synthesis -clk_nets $gated_nets \
  -buf_list $clock_buffer_cells -root_buf $clock_root_cell \
  -sink_clustering_size $clock_cluster_size \
  -max_skew $clock_max_skew -apply_ndr none -no_tree_balance
clock_tree_synthesis -clk_nets $tree_nets \
  -buf_list $clock_buffer_cells -root_buf $clock_root_cell \
  -sink_clustering_size $clock_cluster_size \
  -max_skew $clock_max_skew -apply_ndr none -no_tree_balance
set_propagated_clock [all_clocks]

# small nets left without a tree
# A clock net that still drives registers straight from a pad, gate or mux
# gets one buffer, so every register sits behind a clock buffer.
foreach {name net} $root_nets {
  set direct 0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    if {[get_property $pin is_register_clock]} {
      incr direct
    }
  }
  if {$direct > 0} {
    puts "clock net $name drives $direct clock pins without a tree, buffered"
    insert_buffer -buffer_cell $clock_root_cell -net $net \
      -buffer_name ${name}_clock_buffer -net_name ${name}_clock_buffered
  }
}

# tree matching
# Delay cells go in at the root of each tree until its mean late arrival at
# the slow corner meets the latest tree's, and at the root of the bank branch
# until the banks lead the registers by bank_clock_lead.
proc match_root {label net pins target} {
  global clock_delay_cell clock_delay_step
  set added 0
  estimate_parasitics -placement
  set gap [expr {$target - [mean_arrival $pins]}]
  set start $gap
  while {$gap > 0.7 * $clock_delay_step && $added < 40} {
    insert_buffer -buffer_cell $clock_delay_cell -net $net \
      -buffer_name ${label}_clock_delay -net_name ${label}_clock_delayed
    incr added
    estimate_parasitics -placement
    set gap [expr {$target - [mean_arrival $pins]}]
  }
  puts [format "tree %s: %.3f ns short, %d delay cells, %.3f ns left" $label $start $added $gap]
}

estimate_parasitics -placement
set target 0.0
foreach {name net} $root_nets {
  set sinks($name) [tree_sinks $net]
  set arrival [mean_arrival $sinks($name)]
  if {$name == "bank"} {
    set arrival [expr {$arrival + $bank_clock_lead}]
  }
  puts [format "tree %s: %d sinks, mean arrival %.3f ns" $name [llength $sinks($name)] $arrival]
  set target [expr {max($target, $arrival)}]
}
foreach {name net} $root_nets {
  set goal [expr {$name == "bank" ? $target - $bank_clock_lead : $target}]
  match_root $name $net $sinks($name) $goal
}

# gated registers against the rest of the register tree
estimate_parasitics -placement
set gated_sinks {}
foreach gate $register_gates {
  lappend gated_sinks {*}[tree_sinks [output_net $gate]]
}
set gated_offset [expr {[mean_arrival $gated_sinks] - [mean_arrival $sinks(register)]}]
puts [format "clock pins behind the register clock gates: %d, %.3f ns after the register tree" [llength $gated_sinks] $gated_offset]
if {abs($gated_offset) > $clock_gate_balance} {
  check_fail [format "gated registers %.3f ns off the register tree" $gated_offset]
}

# spare flops, free until the tree reached their clock pins, are kept from here on
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

global_connect
detailed_placement
save_stage 3_1_tree

# port timing follows the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach {name net} $root_nets {
  puts [format "tree %s: mean arrival %.3f ns" $name [mean_arrival $sinks($name)]]
}
report_clock_skew > $build_dir/cts_skew.rpt
puts "tree setup_wns [format %.3f [worst_slack -max]] hold_wns [format %.3f [worst_slack -min]]"

# repair at both corners
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}
hold_margin_at_macros
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
global_connect
if {[catch {check_placement -verbose -report_file_name $build_dir/cts_placement.rpt} message]} {
  check_fail "illegal placement: $message"
}
check_supplies $build_dir
save_stage 3_2_repaired

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $build_dir/cts_paths.rpt
foreach name $corner_names {
  puts [format "corner %s setup_wns %.3f setup_tns %.3f hold_wns %.3f" $name \
    [worst_slack -max -corner $name] [total_negative_slack -max -corner $name] [worst_slack -min -corner $name]]
}
report_design_area
check_end
