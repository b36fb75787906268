source [file join [file dirname [info script]] read_design.tcl]
source $flow_dir/checks.tcl
source $flow_dir/eco_wires.tcl

# Hold and removal in a test mode on the routed database: MODE, FROM and TO
# in the environment. The functional ECO's setup repair speeds up the scan
# enable tree and the ring reset, whose test-mode hold only the scan clock's
# constraints show, so each test mode is repaired on sign-off's wires after it.
set mode $::env(MODE)
set sdc_file $root_dir/constraints/maesteg_$mode.sdc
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
  puts [format "mode %s %s before: setup_wns %.3f hold_wns %.3f" $mode $name \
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

# clock tree cells keep their places, as in the functional ECO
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

# Every placed cell is locked through the legalization, so that only the
# new and resized cells move; the macro pin buffers and every routed net
# keep their places.
remove_fillers
set masters_before {}
set locked {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# shared reset trees
# Behind the reset muxes the test and functional resets share one buffer
# tree. Its nets are held through the repair, so that a test-mode hold fix
# goes on the test input ahead of the mux and costs the functional recovery
# paths nothing.
set held_nets {}
foreach mux {u_chip_reset_mux u_core_reset_mux u_ring_reset_mux u_link_reset_mux} {
  set queue [list [get_nets -of_objects [get_pins u_core/u_clock_reset/$mux/u_cell/X]]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend held_nets $net
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [get_property $cell ref_name]]} {
        lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      }
    }
  }
}
foreach net $held_nets {
  set_dont_touch $net
}
puts "reset tree nets held: [llength $held_nets]"

global_route -start_incremental
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}
hold_margin_at_macros
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
foreach net $held_nets {
  unset_dont_touch $net
}
set resized 0
foreach inst $locked {
  if {[[$inst getMaster] getName] != [dict get $masters_before [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
puts "cells resized for $mode hold: $resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of every net whose pins changed or moved
set moved_nets {}
foreach inst $locked {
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
puts "nets rerouted for $mode hold: $changed"
global_route -end_incremental
global_connect

lassign [split $route_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/eco_${mode}_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
if {[check_antennas -report_file $build_dir/eco_${mode}_antenna.rpt] > 0} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_placement
  global_connect
  detailed_route -output_drc $build_dir/eco_${mode}_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
}
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}
filler_placement $fill_cells
global_connect
if {[catch {check_placement -verbose -report_file_name $build_dir/eco_${mode}_placement.rpt} message]} {
  check_fail "illegal placement: $message"
}
check_supplies $build_dir

# where density fill keeps off the revision joins
if {[info exists ::env(REVISION_FILL)]} {
  source $flow_dir/revision.tcl
  set record [open $::env(REVISION_FILL) w]
  puts $record [join [revision_fill_boxes] "\n"]
  close $record
  puts "revision bits, Metal1 first: [revision_values]"
}
detailed_route -check_only -output_drc $build_dir/eco_${mode}_drc.rpt -verbose 1
set violations [regexp -all -line {^violation type} [read [set file [open $build_dir/eco_${mode}_drc.rpt]]]]
close $file
set antennas [check_antennas -report_file $build_dir/eco_${mode}_antenna.rpt]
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
  puts [format "mode %s %s after: setup_wns %.3f hold_wns %.3f" $mode $name \
    [worst_slack -max -corner $name] [worst_slack -min -corner $name]]
}
report_checks -path_delay min -group_path_count 5 > $build_dir/eco_${mode}_hold.rpt
puts "router_violations $violations antenna_violations $antennas"
if {$violations > 0 || $antennas > 0} {
  check_fail "$violations router violations and $antennas antenna violations after the $mode hold repair"
}
check_end
