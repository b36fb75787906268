source [file join [file dirname [info script]] read_design.tcl]
source $flow_dir/clock_trees.tcl

# The crossbar's capture registers at the banks' pin edges hold the latest
# register clock pins. This reports their clock against the register tree
# and the setup and hold slack on both of their sides, the bank reads into
# them and the crossbar out of them, at one corner on the ECO's wires.
set corner_name $::env(CORNER)
set sdc_file $root_dir/constraints/maesteg_func.sdc
load_signoff_corner 7_eco $corner_name $build_dir/eco_wires/$corner_name.spef
set report [open $build_dir/capture_sides_$corner_name.txt w]

# the register tree's clock pins, without lock-up latches and macros
set registers {}
foreach pin [tree_sinks [output_net [get_cells core_clock_root*]]] {
  if {![string match scan_lockup_* [get_full_name $pin]] \
    && ![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend registers $pin
  }
}
foreach gate [get_cells -quiet -filter "ref_name =~ sg13g2_slgcp*" *] {
  if {[get_full_name $gate] == "u_core/u_clock_reset/u_bist_gate/u_cell"} {
    continue
  }
  foreach pin [tree_sinks [output_net $gate]] {
    if {![string match scan_lockup_* [get_full_name $pin]]} {
      lappend registers $pin
    }
  }
}
set sum 0.0
foreach pin $registers {
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$sum / [llength $registers]}]

# each capture register: clock, then the worst slack on each side
set captures {}
set others {}
foreach pin $registers {
  if {[string match u_core/u_datapath/u_read_crossbar/capture* [get_full_name $pin]]} {
    lappend captures $pin
  } else {
    lappend others $pin
  }
}
if {$captures == {}} {
  puts "Error: no crossbar capture register on the register tree"
  exit 1
}
set rows {}
foreach pin $captures {
  set cell [get_cells -of_objects $pin]
  set data [get_pins -of_objects $cell -filter "name == D"]
  set output [get_pins -of_objects $cell -filter "name == Q"]
  set in_setup [get_property [lindex [find_timing_paths -to $data -path_delay max] 0] slack]
  set in_hold [get_property [lindex [find_timing_paths -to $data -path_delay min] 0] slack]
  set out_setup [get_property [lindex [find_timing_paths -from $cell -path_delay max] 0] slack]
  set out_hold [get_property [lindex [find_timing_paths -from $cell -path_delay min] 0] slack]
  lappend rows [list [expr {[get_property $pin arrival_max_rise] - $mean}] $in_setup $out_setup $in_hold $out_hold [get_full_name $cell]]
}
set rows [lsort -real -decreasing -index 0 $rows]

proc side_figures {rows} {
  set figures {}
  foreach column {0 1 2 3 4} {
    set values [lmap row $rows {lindex $row $column}]
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    lappend figures [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]
  }
  return $figures
}

puts $report "corner $corner_name, register tree mean $mean ns over [llength $registers] pins"
puts $report [format "%-22s %6s %21s %21s %21s %21s %21s" group count \
  "late_ns min/mean/max" "bank_read_setup" "crossbar_setup" "bank_read_hold" "crossbar_hold"]
set late {}
foreach row $rows {
  if {[lindex $row 0] > 0.1} {
    lappend late $row
  }
}
foreach {name group} [list "all captures" $rows "over 0.1 ns late" $late] {
  if {$group == {}} {
    puts $report [format "%-22s %6d" $name 0]
    continue
  }
  set line [format "%-22s %6d" $name [llength $group]]
  foreach {low average high} [side_figures $group] {
    append line [format " %6.3f/%6.3f/%6.3f" $low $average $high]
  }
  puts $report $line
}

# with each capture clock moved to the tree's mean, the bank read side loses
# and the crossbar side gains what the clock is late
set worst_in 1e30
set worst_out 1e30
foreach row $rows {
  lassign $row offset in_setup out_setup
  set worst_in [expr {min($worst_in, $in_setup - $offset)}]
  set worst_out [expr {min($worst_out, $out_setup + $offset)}]
}
puts $report [format "at the mean clock: bank read setup %.3f ns, crossbar setup %.3f ns" $worst_in $worst_out]

# skew without the capture registers
set arrivals [lsort -real [lmap pin $others {get_property $pin arrival_max_rise}]]
set all_arrivals [lsort -real [lmap pin $registers {get_property $pin arrival_max_rise}]]
puts $report [format "skew over all register pins %.3f ns, without the %d capture registers %.3f ns" \
  [expr {[lindex $all_arrivals end] - [lindex $all_arrivals 0]}] [llength $captures] \
  [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
puts $report "latest captures:"
foreach row [lrange $rows 0 9] {
  puts $report [format "  %-60s late %.3f  bank read %.3f  crossbar %.3f" [lindex $row 5] {*}[lrange $row 0 2]]
}
close $report
puts [read [set file [open $build_dir/capture_sides_$corner_name.txt]]]
close $file
