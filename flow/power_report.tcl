source [file join [file dirname [info script]] read_design.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_eco"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set activity_file $::env(ACTIVITY)
set report_file $::env(REPORT)
set sdc_file $root_dir/constraints/maesteg_$mode.sdc

# OpenROAD reads the stage as DEF. The ECO stage takes sign-off's wires, an
# earlier stage the placement estimate.
read_lef $tech_lef
read_lef $cell_lef
read_lef $io_lef
read_lef $bondpad_lef
foreach macro $sram_masters {
  read_lef $pdk_dir/sg13g2_sram/lef/$macro.lef
}
read_lef $root_dir/views/tdmon.lef
lassign [dict get $corner_suffix fast] cells pads srams monitor
read_liberty $signoff_cell_lib_dir/sg13g2_stdcell_$cells.lib
read_liberty $pdk_dir/sg13g2_io/lib/sg13g2_io_$pads.lib
# The memories are read from copies whose read data arcs are combinational.
# OpenSTA drops the simulated activity of a data output that keeps its edge
# arc, and that of every load on its net.
foreach macro $sram_masters {
  set library [open $pdk_dir/sg13g2_sram/lib/${macro}_$srams.lib]
  set text [regsub -all {timing_type\s*:\s*rising_edge} [read $library] {timing_type : combinational}]
  close $library
  set copy [file tempfile copy_name .lib]
  puts $copy $text
  close $copy
  read_liberty $copy_name
  file delete $copy_name
}
read_liberty $root_dir/views/tdmon_$monitor.lib
read_def $build_dir/$stage.def
read_sdc $sdc_file
if {$stage == "7_eco"} {
  set_propagated_clock [all_clocks]
  read_spef $build_dir/eco_wires/fast.spef
  set wires "extracted (fast)"
} else {
  source $platform_dir/setRC.tcl
  if {![string match {2_*} $stage]} { set_propagated_clock [all_clocks] }
  estimate_parasitics -placement
  set wires "placement estimate"
}

# groups
# registers and latches of the cell library, by name: flip-flops (sg13g2_*df*)
# and latches (sg13g2_dlh*, sg13g2_dll*); the delay cells (sg13g2_dlygate*)
# are not
proc is_register {cell} {
  return [regexp {^sg13g2_(s?df|dl[lh])} [get_property $cell ref_name]]
}

# a pin of a cell by its name in the library (instance names hold '/')
proc pin_of {cell name} {
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} { return $pin }
  }
  return ""
}

proc inst_power {inst} {
  # internal, switching, leakage, total in watts
  return [sta::instance_power $inst [sta::cmd_scene]]
}

# unit of a cell by the levels of its name
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  foreach {pattern unit} {
    u_core/u_datapath/g_lane* lanes
    u_core/u_datapath/u_read_crossbar/* crossbar
    u_core/u_datapath/u_best_two/* best-two
    u_core/u_datapath/u_search_issue/* search-issue
    u_core/u_datapath/u_seed_queue/* seed-queue
    u_core/u_datapath/u_stub_fifo/* FIFO
    u_core/u_datapath/u_top_writer/* top-writer
    u_core/u_datapath/* datapath-other
    u_core/u_fe_rx_* receivers
    u_core/u_reg_file/* register-file
    u_core/u_mbist/* BIST
    u_core/u_cmp_* BIST-compare
    u_core/u_bist_* BIST
    u_core/u_bank*/* bank-ports
    u_core/u_factor_*/* bank-ports
    u_core/u_stub_ram/* bank-ports
    u_core/u_ring_if/* ring
    u_core/u_stub_tx/* stub-tx
    u_core/u_slot_timer/* slot-timer
    u_core/u_clock_reset/* clock-reset
    u_core/* core-other
    spare_* spares
  } {
    if {[string match $pattern $name]} { return $unit }
  }
  return "added-by-layout"
}

set group_of [dict create]
# pads and macros
foreach inst [get_cells *] {
  set lib_cell [get_property $inst ref_name]
  if {[string match sg13g2_IOPad* $lib_cell]} {
    dict set group_of [get_full_name $inst] pad
  } elseif {[string match RM_IHPSG13* $lib_cell] || $lib_cell eq "tdmon"} {
    dict set group_of [get_full_name $inst] macro
  }
}
# clock network: from each clock's port forward over nets, through pads,
# buffers, inverters and delay cells, the data inputs of muxes and the clock
# input of clock gates, up to registers and macros. A cell belongs to the
# tree of the nearest root buffer before it (the layout names them
# NAME_root and a number),
# and cells behind a register clock gate to the gated trees; a cell that
# several clocks reach belongs to the first in the order of the clocks.
set tree_names {
  core_clock "register tree" bank_clock "bank branch" tap_clock "tap branch"
  bist_clock "BIST tree" xing_clock "crossing tree" ring_clock "ring tree" ring_tap "ring tap"
}
proc clock_walk {clock_name start_nets} {
  global group_of tree_of tree_names
  set queue {}
  foreach net $start_nets { lappend queue [list $net $clock_name] }
  while {[llength $queue]} {
    lassign [lindex $queue 0] net tree
    set queue [lrange $queue 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set name [get_full_name $cell]
      set ref [get_property $cell ref_name]
      set pin_name [get_property $load lib_pin_name]
      if {[string match RM_IHPSG13* $ref]} continue
      set next $tree
      if {[string match sg13g2_slgcp* $ref]} {
        if {$pin_name ne "CLK"} continue
        if {$name ne "u_core/u_clock_reset/u_bist_gate/u_cell"} { set next "gated register trees" }
      } elseif {[is_register $cell]} {
        continue
      } elseif {[string match sg13g2_mux* $ref] && [string match S* $pin_name]} {
        continue
      }
      if {[dict exists $tree_of $name]} continue
      if {[regexp {^(.*)_root[0-9]*$} $name -> root] && [dict exists $tree_names $root]} {
        set tree [dict get $tree_names $root]
        set next $tree
      }
      dict set tree_of $name "$clock_name $tree"
      if {![dict exists $group_of $name]} { dict set group_of $name clock }
      foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set out_net [get_nets -quiet -of_objects $out]
        if {$out_net ne ""} { lappend queue [list $out_net $next] }
      }
    }
  }
}
set tree_of [dict create]
foreach clock [all_clocks] {
  set nets {}
  foreach source [get_property $clock sources] {
    lappend nets {*}[get_nets -quiet [get_full_name $source]]
  }
  if {[llength $nets] == 0} continue
  clock_walk [get_full_name $clock] $nets
}

# level of a clock cell: clock gate, mux, root buffer, the delay cells that
# the layout puts at the roots (*_clock_delay*), leaf buffer (drives a
# register or macro clock pin), or inner buffer
proc clock_level {cell} {
  set ref [get_property $cell ref_name]
  set name [get_full_name $cell]
  if {[string match sg13g2_slgcp* $ref]} { return "clock gates" }
  if {[string match sg13g2_mux* $ref]} { return "clock muxes" }
  if {[string match sg13g2_IOPad* $ref]} { return "pads" }
  if {[regexp {_root[0-9]*$} $name]} { return "root buffers" }
  if {[string match *_clock_delay* $name] || [string match sg13g2_dlygate* $ref]} { return "delay cells" }
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load_cell [get_cells -of_objects $load]
      set load_ref [get_property $load_cell ref_name]
      if {[is_register $load_cell] || [string match RM_IHPSG13* $load_ref]} {
        return "leaf buffers"
      }
    }
  }
  return "inner buffers"
}

set sums [dict create]
proc add {key values} {
  global sums
  if {![dict exists $sums $key]} { dict set sums $key {0 0 0 0 0} }
  set old [dict get $sums $key]
  set new {}
  foreach a [lrange $old 0 3] b $values { lappend new [expr {$a + $b}] }
  lappend new [expr {[lindex $old 4] + 1}]
  dict set sums $key $new
}

# combinational logic by unit: synthesis names logic cells without their
# unit, so a logic cell belongs to the unit of the registers whose data,
# enable and reset inputs it feeds (the first unit, in the order below, of
# several), else to the macro inputs or the output ports that it feeds
set unit_order {
  lanes crossbar best-two search-issue seed-queue FIFO top-writer receivers
  register-file BIST BIST-compare ring stub-tx slot-timer clock-reset
  datapath-other core-other spares added-by-layout
}
set unit_registers [dict create]
foreach inst [get_cells *] {
  if {[dict exists $group_of [get_full_name $inst]] || ![is_register $inst]} continue
  dict lappend unit_registers [unit_of [get_full_name $inst]] $inst
}
set logic_unit [dict create]
proc claim_fanin {unit pins} {
  global logic_unit group_of
  if {[llength $pins] == 0} return
  foreach cell [get_fanin -to $pins -flat -only_cells] {
    set name [get_full_name $cell]
    if {[dict exists $logic_unit $name] || [dict exists $group_of $name] || [is_register $cell]} continue
    dict set logic_unit $name $unit
  }
}
foreach unit $unit_order {
  if {![dict exists $unit_registers $unit]} continue
  set pins {}
  foreach reg [dict get $unit_registers $unit] {
    foreach pin [get_pins -quiet -of_objects $reg -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ne "CLK"} { lappend pins $pin }
    }
  }
  claim_fanin $unit $pins
}
set pins {}
foreach macro [get_cells -quiet -filter "ref_name =~ RM_IHPSG13*" *] {
  foreach pin [get_pins -quiet -of_objects $macro -filter "direction == input"] {
    if {![string match *CLK [get_property $pin lib_pin_name]]} { lappend pins $pin }
  }
}
claim_fanin "macro inputs" $pins
set pins {}
foreach pad [get_cells -quiet -filter "ref_name =~ sg13g2_IOPadOut*" *] {
  lappend pins {*}[get_pins -quiet -of_objects $pad -filter "direction == input"]
}
claim_fanin "output ports" $pins

# The clocks are removed once the trees are grouped, so that every pin takes
# its activity from the table. Kept, they would reach the memories' read data
# through the combinational arcs.
delete_clock [all_clocks]

# activity
# Every net takes its toggle rate and time at one from the table, on all its
# pins, and a table that lacks more than one net in a thousand is refused.
# Time at x or z counts as time at zero, as in a two-state simulation.
# OpenSTA weighs a register's clock pin power by the chance that its data
# input equals its output, taking the two as independent, so a duty of 0.5 on
# a register that holds an unknown level would halve that power.
set table [open $activity_file]
gets $table
set rates [dict create]
set window_ns 0.0
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "window"} {
    set window_ns [expr {([lindex $fields 2] - [lindex $fields 1]) / 1000.0}]
    continue
  }
  lassign $fields name toggles high unknown
  dict set rates [string map {\\ {}} $name] [list $toggles $high $unknown]
}
close $table
if {$window_ns <= 0.0} {
  puts "Error: no window in $activity_file"
  exit 1
}

set nets_total 0
set nets_missing {}
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  set pins [get_pins -quiet -of_objects $net]
  set ports [get_ports -quiet $name]
  if {[llength $pins] == 0 && [llength $ports] == 0} continue
  incr nets_total
  if {![dict exists $rates $name]} {
    lappend nets_missing $name
    continue
  }
  lassign [dict get $rates $name] toggles high
  set duty [expr {double($high) / ($window_ns * 1000.0)}]
  set density [expr {$toggles / $window_ns}]
  if {[llength $pins]} {
    set_power_activity -pins $pins -density $density -duty $duty
  }
  if {[llength $ports] && [get_property [lindex $ports 0] direction] eq "input"} {
    set_power_activity -input_ports $ports -density $density -duty $duty
  }
}

if {[llength $nets_missing] * 1000 > $nets_total} {
  puts "Error: [llength $nets_missing] of $nets_total nets have no activity, such as [lrange $nets_missing 0 4]"
  exit 1
}

set total {0 0 0 0}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set power [inst_power $inst]
  if {[llength $power] < 4} continue
  set total [lmap a $total b $power {expr {$a + $b}}]
  if {[dict exists $group_of $name]} {
    set group [dict get $group_of $name]
  } elseif {[is_register $inst]} {
    set group register
  } else {
    set group combinational
  }
  add "group $group" $power
  switch $group {
    clock {
      add "clock [dict get $tree_of $name] / [clock_level $inst]" $power
    }
    register {
      add "register [unit_of $name]" $power
    }
    combinational {
      set unit [expr {[dict exists $logic_unit $name] ? [dict get $logic_unit $name] : "other (tie, spare, unloaded)"}]
      add "combinational $unit" $power
    }
    macro {
      add "macro $name" $power
    }
    pad {
      add "pad [get_property $inst ref_name]" $power
    }
  }
}

# each macro by port: the power of the port's accesses, found as the drop
# when the port's enable is taken as never on
set macro_ports {}
foreach macro [get_cells -quiet -filter "ref_name =~ RM_IHPSG13*" *] {
  set name [get_full_name $macro]
  set whole [lindex [inst_power $macro] 3]
  foreach port {A B} {
    set enable_pin [pin_of $macro ${port}_MEN]
    if {$enable_pin eq ""} continue
    set enable [lindex [get_property $enable_pin activity] 1]
    set read [lindex [get_property [pin_of $macro ${port}_REN] activity] 1]
    set write [lindex [get_property [pin_of $macro ${port}_WEN] activity] 1]
    set saved [get_property $enable_pin activity]
    set_power_activity -pins $enable_pin -density 0 -duty 0
    set without [lindex [inst_power $macro] 3]
    set_power_activity -pins $enable_pin -density [expr {[lindex $saved 0] * 1e-9}] -duty [lindex $saved 1]
    set kind [expr {$write > 0 && $read > 0 ? "read+write" : ($write > 0 ? "write" : ($read > 0 ? "read" : "idle"))}]
    lappend macro_ports [list $name $port $kind $enable $read $write [expr {$whole - $without}]]
  }
}

# report
set out [open $report_file w]
puts $out "power at the fast corner: stage $stage, mode $mode, wires $wires"
puts $out "activity: $activity_file, [format %.1f $window_ns] ns"
puts $out "nets: $nets_total, without activity: [llength $nets_missing]"
puts $out [format "total_mW %.3f internal %.3f switching %.3f leakage %.4f" \
  [expr {[lindex $total 3] * 1e3}] [expr {[lindex $total 0] * 1e3}] [expr {[lindex $total 1] * 1e3}] [expr {[lindex $total 2] * 1e3}]]
puts $out ""
puts $out [format "%-58s %6s %9s %9s %9s %9s" item cells internal switching leakage total_mW]
foreach key [lsort [dict keys $sums]] {
  lassign [dict get $sums $key] internal switching leakage whole count
  puts $out [format "%-58s %6d %9.3f %9.3f %9.4f %9.3f" $key $count \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$whole * 1e3}]]
}
puts $out ""
puts $out [format "%-32s %4s %-10s %8s %8s %8s %9s" macro port kind men_duty ren_duty wen_duty access_mW]
foreach row $macro_ports {
  lassign $row name port kind enable read write power
  puts $out [format "%-32s %4s %-10s %8.4f %8.4f %8.4f %9.3f" $name $port $kind $enable $read $write [expr {$power * 1e3}]]
}
if {[llength $nets_missing]} {
  puts $out ""
  puts $out "nets without activity (first 20):"
  foreach name [lrange $nets_missing 0 19] { puts $out "  $name" }
}
close $out
puts [read [set file [open $report_file]]]
close $file
