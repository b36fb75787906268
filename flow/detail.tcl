source [file join [file dirname [info script]] read_design.tcl]
source $flow_dir/checks.tcl

load_stage 2_3_global_timing
set_routing_layers -signal $signal_layers -clock $clock_layers

# revision cells and their joins, before any cell is legalized or routed
source $flow_dir/revision.tcl
place_revision_group
draw_revision_routed

# macro outputs with far loads
# The read data loads gather where the channels meet the spine, up to 400 um
# from a bank's pin, and the routed wire then breaks the pin's 64 fF limit.
# Each such output drives one buffer just outside the halo, in front of the
# pin, and the buffer drives the wire. The buffer goes on a free site of the
# nearest row and is locked there, because legalization moves buffers of
# block pins towards their loads.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set taken {}
proc lock_on_row {inst x y direction} {
  global block taken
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
    set shifts {0}
    for {set step 1} {$step <= 20} {incr step} {
      lappend shifts $step [expr {-$step}]
    }
    foreach shift $shifts {
      set left [expr {$first + $shift * (($width + $site - 1) / $site) * $site}]
      if {$left < [$box xMin] || $left + $width > [$box xMax]} {
        continue
      }
      set free 1
      foreach other [dict get [dict merge [dict create [$row getName] {}] $taken] [$row getName]] {
        if {$left < [lindex $other 1] && $left + $width > [lindex $other 0]} {
          set free 0
        }
      }
      if {$free} {
        dict lappend taken [$row getName] [list $left [expr {$left + $width}]]
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus LOCKED
        return
      }
    }
  }
  error "no free site in front of [$inst getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}
set reach [expr {round($macro_pin_reach * $dbu)}]
set gap [expr {round(($macro_halo + $macro_pin_gap) * $dbu)}]
set buffered 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net == "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set far 0
    foreach load [$net getITerms] {
      if {$load == $iterm} {
        continue
      }
      lassign [$load getAvgXY] found load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) > $reach} {
        set far 1
      }
    }
    if {!$far} {
      continue
    }
    set sides [list \
      [list [expr {$y - [$outline yMin]}] 0 -1] [list [expr {[$outline yMax] - $y}] 0 1] \
      [list [expr {$x - [$outline xMin]}] -1 0] [list [expr {[$outline xMax] - $x}] 1 0]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] distance step_x step_y
    set location [list [expr {($x + $step_x * ($distance + $gap)) / double($dbu)}] \
      [expr {($y + $step_y * ($distance + $gap)) / double($dbu)}]]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set pin_net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $pin_net -filter "direction==input"]
    set buffer [insert_buffer -buffer_cell $macro_pin_cell -load_pins $loads -location $location \
      -buffer_name macro_output_buffer -net_name macro_output_net]
    set_dont_touch $buffer
    set_dont_touch $pin_net
    lock_on_row [$block findInst [get_full_name $buffer]] \
      [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}] $step_y
    incr buffered
  }
}
puts "macro outputs buffered: $buffered"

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
