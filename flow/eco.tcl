source [file join [file dirname [info script]] read_design.tcl]
source $flow_dir/checks.tcl

# An ECO round on the routed database, timed in the functional mode of
# sign-off at both corners, with sign-off's cell Liberty and extraction.
set ::clock_tree_built 1
set sdc_file $root_dir/constraints/maesteg_func.sdc
set cell_lib_dir $signoff_cell_lib_dir
load_stage 6_final both
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

source $flow_dir/eco_wires.tcl

proc report_corners {label} {
  global corner_names
  foreach name $corner_names {
    puts [format "%s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f" $label $name \
      [worst_slack -max -corner $name] [total_negative_slack -max -corner $name] [worst_slack -min -corner $name]]
  }
}

time_wires
report_corners "before"

# clock tree cells
# The legalizer would move a tree's buffers aside for the ECO's new cells and
# lengthen the wires to a macro's clock pins, so every cell that drives a
# clock net keeps its place through the ECO.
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
puts "clock tree cells held in place: [llength $clock_cells]"

# lockup latches
# The clock pads' falling edges come late at the slow corner, so a lockup
# latch that opens on a falling edge leaves the next domain's register
# little time. A latch on a failing path takes its clock from its tree's root
# net, ahead of the tree and its delay cells, through a buffer of its own.
# Only scan data passes a lockup latch, and an earlier clock also widens its
# hold margin.
set changed_nets {}
set roots {}
foreach cell [get_cells *_clock_root*] {
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
  dict set roots [get_full_name $cell] $net
}

proc root_of {pin roots} {
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {$driver == ""} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[dict exists $roots [get_full_name $cell]]} {
      return [dict get $roots [get_full_name $cell]]
    }
    if {![string match sg13g2_buf_* [get_property $cell ref_name]]} {
      return ""
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
  }
}

set late_latches {}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max 0.0] {
  set start [get_property [get_property $path startpoint] full_name]
  if {[regexp {^(scan_lockup_[0-9_]+)/} $start -> latch]} {
    lappend late_latches $latch
  }
}

# macro pins over their limits
# A bank's read data output allows 64 fF and its inputs 0.6 ns of slew, so a
# long wire to or from a pin breaks them, as do wires that repairs led across
# a bank. Each such pin gets a buffer of its own right in front of it.
set macro_cells {}
foreach cell [get_cells -hierarchical *] {
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    lappend macro_cells [get_full_name $cell]
  }
}
# Inputs and outputs. Placement has buffered the outputs with far loads, and
# an output that the routed wires still take over its limit gets a buffer on
# a free site in front of it, because the legalizer would move one on the
# routed layout up to 300 um away, which adds to the read path.
proc macro_pins_over {report} {
  global macro_cells
  report_check_types -max_slew -max_capacitance -violators > $report
  set pins {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> cell pin] && $cell in $macro_cells} {
      # a clock pin is the tree's, and a buffer there would delay the macro
      if {[get_property [get_pins $cell/$pin] is_clock]} {
        puts "macro clock pin over its limit, left to the tree: $cell/$pin"
        continue
      }
      lappend pins $cell/$pin
    }
  }
  close $file
  return [lsort -unique $pins]
}

# capacitance on the slow corner's wires, as sign-off reads it
proc macro_outputs_near_limit {limit} {
  global macro_cells
  set pins {}
  foreach cell $macro_cells {
    foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction==output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net == ""} {
        continue
      }
      sta::redirect_string_begin
      report_net -corner slow -digits 4 [get_full_name $net]
      set text [sta::redirect_string_end]
      if {![regexp {Total capacitance:\s+(?:[0-9.]+-)?([0-9.]+)} $text -> total]} {
        check_fail "no capacitance for [get_full_name $net]"
        continue
      }
      if {$total > $limit} {
        lappend pins [get_full_name $pin]
      }
    }
  }
  return $pins
}

# free sites of the rows, from the placed cells, once fill is removed
proc occupied_sites {} {
  global block
  set row_at {}
  foreach row [$block getRows] {
    dict set row_at [[$row getBBox] yMin] [$row getName]
  }
  set occupied {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[dict exists $row_at [$box yMin]] && ![[$inst getMaster] isBlock]} {
      dict lappend occupied [dict get $row_at [$box yMin]] [list [$box xMin] [$box xMax]]
    }
  }
  return $occupied
}

# the nearest free site to x y for a cell, on rows on the given side of y
proc place_on_free_site {inst x y direction} {
  global block occupied
  set width [[$inst getMaster] getWidth]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$direction != 0 && ([$box yMin] - $y) * $direction < 0} {
      continue
    }
    set start [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    if {$start >= [$box xMin]} {
      lappend rows [list [expr {abs([$box yMin] - $y) + abs($start - $x)}] $start $row]
    }
  }
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry cost start row
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set first [expr {[$box xMin] + ($start - [$box xMin]) / $site * $site}]
    set cells [expr {[dict exists $occupied [$row getName]] ? [dict get $occupied [$row getName]] : {}}]
    for {set step 0} {$step <= 200} {incr step} {
      foreach left [list [expr {$first + $step * $site}] [expr {$first - $step * $site}]] {
        if {$left < [$box xMin] || $left + $width > [$box xMax]} {
          continue
        }
        set free 1
        foreach other $cells {
          if {$left < [lindex $other 1] && $left + $width > [lindex $other 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          dict lappend occupied [$row getName] [list $left [expr {$left + $width}]]
          $inst setOrient [$row getOrient]
          $inst setLocation $left [$box yMin]
          $inst setPlacementStatus LOCKED
          return
        }
      }
    }
  }
  error "no free site in front of [$inst getName]"
}

# A buffer goes out from the macro's nearest edge, and is locked there once
# legal, because the repairs would move it towards its loads, across a bank.
proc buffer_macro_pins {pins} {
  global block macro_pin_cell macro_pin_gap changed_nets buffered_pins
  set dbu [$block getDbUnitsPerMicron]
  set buffers {}
  foreach name $pins {
    if {$name in $buffered_pins} {
      continue
    }
    lappend buffered_pins $name
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    lassign [[$block findITerm $name] getAvgXY] found x y
    set outline [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
    set gap [expr {round($macro_pin_gap * $dbu)}]
    set sides [list \
      [list [expr {$y - [$outline yMin]}] 0 -1] [list [expr {[$outline yMax] - $y}] 0 1] \
      [list [expr {$x - [$outline xMin]}] -1 0] [list [expr {[$outline xMax] - $x}] 1 0]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] distance step_x step_y
    set location [list [expr {($x + $step_x * ($distance + $gap)) / double($dbu)}] \
      [expr {($y + $step_y * ($distance + $gap)) / double($dbu)}]]
    if {[get_property $pin direction] == "output"} {
      set loads [get_pins -of_objects $net -filter "direction==input"]
      set buffer [insert_buffer -buffer_cell $macro_pin_cell -load_pins $loads -location $location \
        -buffer_name macro_pin_buffer -net_name macro_pin_net]
      set_dont_touch $net
      place_on_free_site [$block findInst [get_full_name $buffer]] \
        [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}] $step_y
    } else {
      set buffer [insert_buffer -buffer_cell $macro_pin_cell -load_pins $pin -location $location \
        -buffer_name macro_pin_buffer -net_name macro_pin_net]
      set_dont_touch [get_nets -of_objects $pin]
      place_on_free_site [$block findInst [get_full_name $buffer]] \
        [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}] $step_y
    }
    set_dont_touch $buffer
    lappend changed_nets [get_full_name $net]
    lappend buffers [get_full_name $buffer]
  }
  detailed_placement
  foreach name $buffers {
    [$block findInst $name] setPlacementStatus LOCKED
  }
  return [llength $buffers]
}

set buffered_pins {}
set late_pins [macro_pins_over $build_dir/eco_electrical_before.rpt]
set near_pins [macro_outputs_near_limit $macro_output_cap]
puts "macro outputs near their limit: [llength $near_pins]"
set late_pins [lsort -unique [concat $late_pins $near_pins]]

remove_fillers
set occupied [occupied_sites]
global_route -start_incremental
puts "macro pins buffered: [buffer_macro_pins $late_pins]"
set moved 0
foreach latch [lsort -unique $late_latches] {
  set gate [get_pins $latch/GATE_N]
  set old_net [get_nets -of_objects $gate]
  set root [root_of $gate $roots]
  if {$root == "" || $old_net == $root} {
    continue
  }
  set name lockup_clock_$latch
  make_instance $name [get_lib_cells */$lockup_clock_cell]
  set net [make_net ${name}_net]
  connect_pin $root $name/A
  connect_pin $net $name/X
  disconnect_pin $old_net $gate
  connect_pin $net $gate
  set inst [$block findInst $name]
  $inst setLocation {*}[[$block findInst $latch] getLocation]
  $inst setPlacementStatus PLACED
  set_dont_touch [get_cells $name]
  lappend changed_nets [get_full_name $old_net] [get_full_name $root] ${name}_net
  incr moved
  puts "lockup latch $latch: clock from [get_full_name $root]"
}
puts "lockup latches moved: $moved"

# clock leaves over the slew bar
# A leaf buffer that placement left far from its registers drives a long
# wire, whose slew sign-off's clock check refuses at 150 ps at the typical
# corner (about 185 ps at slow). Such a buffer moves to the free site
# nearest the middle of its registers.
set moved_leaves 0
foreach inst $clock_cells {
  set cell [get_cells [$inst getName]]
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
  set worst 0.0
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    if {![get_property $load is_register_clock]} {
      set sinks 0
      break
    }
    set worst [expr {max($worst, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  if {$sinks == 0 || $worst <= $clock_leaf_slew} {
    continue
  }
  set input_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
  $inst setPlacementStatus PLACED
  place_on_free_site $inst [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}] 0
  lappend changed_nets [get_full_name $net] [get_full_name $input_net]
  incr moved_leaves
  puts [format "clock leaf %s: %.3f ns slew at %d registers, moved to their middle" [$inst getName] $worst $sinks]
}
puts "clock leaves moved: $moved_leaves"

# repair
# Slew and capacitance limits first: the macros' pins allow far less than
# the cells' (64 fF at a bank's read data output, 0.6 ns at its inputs), and
# the routed wires to them can break what the placement estimate kept.
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}
hold_margin_at_macros
repair_design
repair_timing -setup -setup_margin 0.0 -hold_margin $hold_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
detailed_placement

# read data captured late
# A capture register of a bank's read data that keeps less than
# read_capture_margin gets its clock delayed at its own pin, which leaves
# room for the rerouting that follows. It launches only into the compare or
# crossbar logic behind it, which must keep 1 ns.
set delayed 0
foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max $read_capture_margin] {
  set start [get_property $path startpoint]
  if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $start] ref_name]]} {
    continue
  }
  set end [get_property $path endpoint]
  set register [get_cells -of_objects $end]
  set clock_pin {}
  foreach pin [get_pins -of_objects $register] {
    if {[get_property $pin is_register_clock]} {
      lappend clock_pin $pin
    }
  }
  set output [get_pins -of_objects $register -filter "direction==output"]
  if {[llength $clock_pin] != 1 || [get_property $output slack_max] < 1.0} {
    continue
  }
  set location [[$block findInst [get_full_name $register]] getLocation]
  set dbu [$block getDbUnitsPerMicron]
  for {set step 0} {$step < 3 && [get_property $end slack_max] < $read_capture_margin} {incr step} {
    set buffer [insert_buffer -buffer_cell $clock_delay_cell -load_pins $clock_pin \
      -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
      -buffer_name read_capture_delay -net_name read_capture_clock]
    set_dont_touch $buffer
    incr delayed
  }
  puts [format "read capture %s: %d delay cells, slack %.3f ns" [get_full_name $register] $step [get_property $end slack_max]]
}
puts "read capture delay cells: $delayed"
detailed_placement

# macro pins that the repairs left over their limits, on estimated wires
estimate_parasitics -placement
set late_pins [macro_pins_over $build_dir/eco_electrical_repaired.rpt]
puts "macro pins buffered after repair: [buffer_macro_pins $late_pins]"
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach name [lsort -unique $changed_nets] {
  set net [$block findNet $name]
  if {$net != "NULL" && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
global_connect

# route again, antennas, fill
lassign [split $route_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
if {[check_antennas -report_file $build_dir/eco_antenna.rpt] > 0} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_placement
  global_connect
  detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
}

# macro pins that the new routes took over or near their limit
for {set round 1} {$round <= 2} {incr round} {
  time_wires
  set near_pins [lsort -unique [concat [macro_outputs_near_limit $macro_output_cap] \
    [macro_pins_over $build_dir/eco_electrical_round$round.rpt]]]
  puts "round $round: macro pins over or near their limit on the new routes: [llength $near_pins]"
  if {$near_pins == {}} {
    break
  }
  global_route -start_incremental
  set occupied [occupied_sites]
  set changed_nets {}
  # the legalizer would move the earlier pin buffers towards their loads
  foreach inst [$block getInsts] {
    if {[string match macro_*_buffer* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  buffer_macro_pins $near_pins
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] == "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach name [lsort -unique $changed_nets] {
    set net [$block findNet $name]
    if {$net != "NULL" && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  global_connect
  detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
}
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}
filler_placement $fill_cells
global_connect
if {[catch {check_placement -verbose -report_file_name $build_dir/eco_placement.rpt} message]} {
  check_fail "illegal placement: $message"
}
check_supplies $build_dir
detailed_route -check_only -output_drc $build_dir/eco_drc.rpt -verbose 1
set violations [regexp -all -line {^violation type} [read [set file [open $build_dir/eco_drc.rpt]]]]
close $file
set antennas [check_antennas -report_file $build_dir/eco_antenna.rpt]
save_stage 7_1_eco

set layout_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {COVER PAD_SPACER} || [string match sg13g2_fill_* [$master getName]]} {
    lappend layout_only [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $layout_only] $build_dir/7_1_eco.v

time_wires
report_corners "after"
puts "macro outputs near their limit after the ECO: [join [macro_outputs_near_limit $macro_output_cap] { }]"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/eco_electrical.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/eco_paths.rpt
report_checks -path_delay min -group_path_count 5 >> $build_dir/eco_paths.rpt
puts "router_violations $violations antenna_violations $antennas"
check_end
