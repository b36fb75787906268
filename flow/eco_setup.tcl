source [file join [file dirname [info script]] read_design.tcl]
source $flow_dir/checks.tcl
source $flow_dir/eco_wires.tcl

# Setup on the routed database, in the functional mode at both corners on
# sign-off's wires: FROM and TO in the environment. The functional ECO
# repairs before its last routes, which can leave a few paths short of the
# setup target.
set sdc_file $root_dir/constraints/maesteg_func.sdc
set ::clock_tree_built 1
set cell_lib_dir $signoff_cell_lib_dir
load_stage $::env(FROM) both
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
foreach name $corner_names {
  read_spef -corner $name $build_dir/eco_wires/$name.spef
}
foreach name $corner_names {
  puts [format "setup %s before: setup_wns %.3f hold_wns %.3f" $name \
    [worst_slack -max -corner $name] [worst_slack -min -corner $name]]
}

# connections before the repair
set pins_before {}
foreach net [$block getNets] {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set pins_before [$net getName] [lsort $names]
}

# clock tree cells keep their places
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend clock_cells $inst
    }
  }
}

remove_fillers
set masters_before {}
set placed {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] == "PLACED"} {
    lappend placed $inst
  }
}

global_route -start_incremental
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}
hold_margin_at_macros

# hold delay cells on paths short of the target
# Hold repair at the tree and route stages puts delay cells on nets that
# carry setup paths too, and on the final trees and wires some of them keep
# far more hold slack than the margin. A delay cell on a path short of the
# setup target steps down to the next shorter cell while every hold path
# through it keeps the margin.
set delay_steps {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
set shortened 0
foreach path [find_timing_paths -path_delay max -group_path_count 50 -slack_max $eco_setup_margin] {
  set end [get_property $path endpoint]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] != "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set step [lsearch -exact $delay_steps [get_property $cell ref_name]]
    if {$step < 0} {
      continue
    }
    while {$step < [llength $delay_steps] - 1 && [get_property $end slack_max] < $eco_setup_margin} {
      set master [lindex $delay_steps $step]
      replace_cell $cell [lindex $delay_steps [incr step]]
      if {[get_property $pin slack_min] < $hold_margin} {
        replace_cell $cell $master
        break
      }
      incr shortened
      puts [format "delay cell %s: %s to %s, setup %.3f ns at %s" [get_full_name $cell] $master \
        [lindex $delay_steps $step] [get_property $end slack_max] [get_full_name $end]]
    }
  }
}
puts "delay cells shortened: $shortened"

repair_timing -setup -setup_margin $eco_setup_margin -hold_margin $hold_margin

# only new and resized cells move
# The repair cannot resize a locked cell, so the cells are locked only
# around the legalization.
set resized 0
set locked {}
foreach inst $placed {
  if {[[$inst getMaster] getName] != [dict get $masters_before [$inst getName]]} {
    incr resized
  } else {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "cells resized for setup: $resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of every net whose pins changed or moved
set moved_nets {}
foreach inst $placed {
  if {[[$inst getMaster] getName] != [dict get $masters_before [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL"} {
        lappend moved_nets [[$iterm getNet] getName]
      }
    }
  }
}
set changed 0
foreach net [$block getNets] {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] == [lsort $names] && $name ni $moved_nets} {
    continue
  }
  incr changed
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets rerouted for setup: $changed"
global_route -end_incremental
global_connect

lassign [split $route_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/eco_setup_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
if {[check_antennas -report_file $build_dir/eco_setup_antenna.rpt] > 0} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_placement
  global_connect
  detailed_route -output_drc $build_dir/eco_setup_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
}
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}
filler_placement $fill_cells
global_connect
if {[catch {check_placement -verbose -report_file_name $build_dir/eco_setup_placement.rpt} message]} {
  check_fail "illegal placement: $message"
}
check_supplies $build_dir
detailed_route -check_only -output_drc $build_dir/eco_setup_drc.rpt -verbose 1
set violations [regexp -all -line {^violation type} [read [set file [open $build_dir/eco_setup_drc.rpt]]]]
close $file
set antennas [check_antennas -report_file $build_dir/eco_setup_antenna.rpt]
save_stage $::env(TO)

set layout_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {COVER PAD_SPACER} || [string match sg13g2_fill_* [$master getName]]} {
    lappend layout_only [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $layout_only] $build_dir/$::env(TO).v

time_wires
foreach name $corner_names {
  puts [format "setup %s after: setup_wns %.3f hold_wns %.3f" $name \
    [worst_slack -max -corner $name] [worst_slack -min -corner $name]]
}
report_checks -path_delay max -group_path_count 5 > $build_dir/eco_setup_paths.rpt
puts "router_violations $violations antenna_violations $antennas"
if {$violations > 0 || $antennas > 0} {
  check_fail "$violations router violations and $antennas antenna violations after the setup repair"
}
check_end
