source [file join [file dirname [info script]] read_design.tcl]
source $flow_dir/clock_trees.tcl

# insertion delay and skew of the final clock trees at one corner, on the
# ECO's wires and in the functional mode
set corner_name $::env(CORNER)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_eco"}]
set sdc_file $root_dir/constraints/maesteg_func.sdc
load_signoff_corner $stage $corner_name $build_dir/eco_wires/$corner_name.spef
set report [open $build_dir/clock_trees_$corner_name.txt w]

proc arrival_figures {pins} {
  set arrivals [lsort -real -index 0 [lmap pin $pins {list [get_property $pin arrival_max_rise] [get_full_name $pin]}]]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + [lindex $arrival 0]}]
  }
  return [list [llength $arrivals] {*}[lindex $arrivals 0] [expr {$sum / [llength $arrivals]}] {*}[lindex $arrivals end]]
}

# trees, from the root buffers that the clock tree stage placed
puts $report "corner $corner_name"
puts $report [format "%-10s %6s %8s %8s %8s %8s %8s" tree sinks min_ns mean_ns max_ns skew_ns latches]
set extremes {}
foreach name {core bank bist xing ring} {
  set root [get_cells ${name}_clock_root*]
  if {[llength $root] != 1} {
    puts "Error: [llength $root] root buffers for the $name tree"
    exit 1
  }
  # lock-up latches pass only scan data and are counted apart
  set sinks {}
  set latches 0
  foreach pin [tree_sinks [output_net $root]] {
    if {[string match scan_lockup_* [get_full_name $pin]]} {
      incr latches
    } else {
      lappend sinks $pin
    }
  }
  if {$sinks == {}} {
    puts "Error: no clock pins below [get_full_name $root]"
    exit 1
  }
  lassign [arrival_figures $sinks] count low earliest mean high latest
  set tree_mean($name) $mean
  puts $report [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f %8d" $name $count $low $mean $high [expr {$high - $low}] $latches]
  lappend extremes "$name earliest $earliest" "$name latest $latest"
}
# registers behind the register tree's clock gates
set gated {}
foreach gate [get_cells -quiet -filter "ref_name =~ sg13g2_slgcp*" *] {
  if {[get_full_name $gate] == "u_core/u_clock_reset/u_bist_gate/u_cell"} {
    continue
  }
  lappend gated {*}[tree_sinks [output_net $gate]]
}
if {$gated != {}} {
  lassign [arrival_figures $gated] count low earliest mean high latest
  puts $report [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f %8d" gated $count $low $mean $high [expr {$high - $low}] 0]
  lappend extremes "gated earliest $earliest" "gated latest $latest"
  set registers $gated
  foreach pin [tree_sinks [output_net [get_cells core_clock_root*]]] {
    if {![string match scan_lockup_* [get_full_name $pin]]} {
      lappend registers $pin
    }
  }
  lassign [arrival_figures $registers] count low earliest mean high latest
  puts $report [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f %8d" registers $count $low $mean $high [expr {$high - $low}] 0]
}
puts $report [join $extremes "\n"]
puts $report [format "bank lead %.3f ns" [expr {$tree_mean(core) - $tree_mean(bank)}]]
puts $report [format "crossing tree after core registers %.3f ns" [expr {$tree_mean(xing) - $tree_mean(core)}]]

# registers at both ends of the paths between the core and crossing clocks
proc clock_pin {pin} {
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  return ""
}

puts $report [format "%-5s %-5s %-5s %8s %8s %8s %8s  %s" check from to launch_ns capture_ns skew_ns slack_ns endpoint]
foreach {from to} {core_clk xing_clk xing_clk core_clk} {
  foreach {check delay} {setup max hold min} {
    foreach path [find_timing_paths -path_delay $delay -from [get_clocks $from] -to [get_clocks $to] \
        -group_path_count 5 -sort_by_slack] {
      set launch [clock_pin [get_property $path startpoint]]
      set capture [clock_pin [get_property $path endpoint]]
      if {$launch == "" || $capture == ""} {
        continue
      }
      set launch_arrival [get_property $launch arrival_max_rise]
      set capture_arrival [get_property $capture arrival_max_rise]
      puts $report [format "%-5s %-5s %-5s %8.3f %8.3f %8.3f %8.3f  %s" $check [string range $from 0 3] [string range $to 0 3] \
        $launch_arrival $capture_arrival [expr {$capture_arrival - $launch_arrival}] [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $report
puts [read [set file [open $build_dir/clock_trees_$corner_name.txt]]]
close $file
