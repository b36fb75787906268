source [file join [file dirname [info script]] read_design.tcl]
source $flow_dir/clock_trees.tcl

# insertion delay and skew of the final clock trees at one corner, on the
# ECO's wires and in the functional mode
set corner_name $::env(CORNER)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_eco"}]
set sdc_file $root_dir/constraints/maesteg_func.sdc
# stages before the ECO are timed on placement estimates, as a trial is judged
if {$stage == "7_eco"} {
  load_signoff_corner $stage $corner_name $build_dir/eco_wires/$corner_name.spef
  set report_file $build_dir/clock_trees_$corner_name.txt
} else {
  lassign [dict get $corner_suffix $corner_name] cells pads srams monitor
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $io_lef
  read_lef $bondpad_lef
  foreach macro $sram_masters {
    read_lef $pdk_dir/sg13g2_sram/lef/$macro.lef
  }
  read_lef $root_dir/views/tdmon.lef
  read_liberty $cell_lib_dir/sg13g2_stdcell_$cells.lib
  read_liberty $pdk_dir/sg13g2_io/lib/sg13g2_io_$pads.lib
  foreach macro $sram_masters {
    read_liberty $pdk_dir/sg13g2_sram/lib/${macro}_$srams.lib
  }
  read_liberty $root_dir/views/tdmon_$monitor.lib
  read_db $build_dir/$stage.odb
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set report_file $build_dir/clock_trees_${corner_name}_$stage.txt
}
set report [open $report_file w]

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
# a macro clock pin on a register tree is reported apart
set macro_pins {}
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
    } elseif {$name != "bank" && [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend macro_pins $pin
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
set gated_latches 0
foreach gate [get_cells -quiet -filter "ref_name =~ sg13g2_slgcp*" *] {
  if {[get_full_name $gate] == "u_core/u_clock_reset/u_bist_gate/u_cell"} {
    continue
  }
  foreach pin [tree_sinks [output_net $gate]] {
    if {[string match scan_lockup_* [get_full_name $pin]]} {
      incr gated_latches
    } else {
      lappend gated $pin
    }
  }
}
if {$gated != {}} {
  lassign [arrival_figures $gated] count low earliest mean high latest
  puts $report [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f %8d" gated $count $low $mean $high [expr {$high - $low}] $gated_latches]
  lappend extremes "gated earliest $earliest" "gated latest $latest"
  set registers $gated
  foreach pin [tree_sinks [output_net [get_cells core_clock_root*]]] {
    if {![string match scan_lockup_* [get_full_name $pin]] && $pin ni $macro_pins} {
      lappend registers $pin
    }
  }
  lassign [arrival_figures $registers] count low earliest mean high latest
  puts $report [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f %8d" registers $count $low $mean $high [expr {$high - $low}] 0]

  # the same without the read captures whose clocks the ECO delays on purpose
  set balanced {}
  set delayed 0
  foreach pin $registers {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
    if {[string match read_capture_delay* [get_full_name $driver]]} {
      incr delayed
    } else {
      lappend balanced $pin
    }
  }
  lassign [arrival_figures $balanced] count low earliest mean high latest
  puts $report [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f %8d" undelayed $count $low $mean $high [expr {$high - $low}] 0]
  puts $report "read captures delayed on purpose $delayed"
  lappend extremes "undelayed earliest $earliest" "undelayed latest $latest"
}
foreach pin $macro_pins {
  puts $report [format "macro clock pin on a register tree %s %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
puts $report [join $extremes "\n"]
puts $report [format "bank lead %.3f ns" [expr {$tree_mean(core) - $tree_mean(bank)}]]
# each macro clock pin of the bank branch against the register tree's mean
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
    [tree_sinks [output_net [get_cells bank_clock_root*]]]] {
  puts $report [format "lead %-40s %.3f ns" [get_full_name $pin] [expr {$tree_mean(core) - [get_property $pin arrival_max_rise]}]]
}
puts $report [format "crossing tree after core registers %.3f ns" [expr {$tree_mean(xing) - $tree_mean(core)}]]
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_buffers
  }
}
puts $report "hold buffers $hold_buffers"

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
puts [read [set file [open $report_file]]]
close $file
