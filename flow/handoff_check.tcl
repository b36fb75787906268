source [file join [file dirname [info script]] handoff_views.tcl]
source $flow_dir/checks.tcl

set corner $::env(CORNER)
read_layouts
read_libraries $corner
read_verilog $design_netlist
link_design maesteg
set ports [llength [get_ports *]]
puts "netlist: [llength [get_cells *]] instances, $ports ports"

# constraints of every mode
# Modes are read one after another into the same session, so only the
# file's own clocks are counted.
foreach mode $::env(MODES) {
  set sdc $handoff_dir/maesteg_$mode.sdc
  check_constraints $sdc
  set stream [open $sdc]
  set clocks [regexp -all -line {^create_clock} [read $stream]]
  close $stream
  puts "sdc $mode: $clocks clocks, [llength $::strict_misses] queries that match nothing"
}

# parasitics of every driver that has a load
set spef $handoff_dir/maesteg_$corner.spef
set stream [open $spef]
while {[gets $stream line] >= 0 && ![regexp {^\*C_UNIT (\S+) PF} $line -> unit]} {}
close $stream
if {$unit != [dict get $corner_capacitance $corner]} {
  check_fail "$spef has a capacitance unit of $unit pF"
}
read_spef $spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set missing 0
foreach name [regexp -all -inline -line {^ \S+$} $report] {
  set net [get_nets -of_objects [get_pins [string trim $name]]]
  if {[llength [get_pins -of_objects $net -filter "direction==input"]] > 0} {
    check_fail "driver $name has loads and no parasitics"
    incr missing
  }
}
sta::redirect_string_begin
report_net -digits 6 clk_core
regexp {Wire capacitance: ([0-9.]+)} [sta::redirect_string_end] -> wire
puts "spef: unit $unit pF, [lindex [split [string trim $report] \n] 0] ($missing with loads), clk_core wire $wire pF"

# timing models, each with every port and its own corner's supply
set delays {}
foreach name [dict keys $corner_libraries] {
  set model $handoff_dir/maesteg_$name.lib
  read_liberty $model
  set pins 0
  foreach port [get_ports *] {
    if {[get_lib_pins -quiet maesteg_$name/maesteg/[get_full_name $port]] == ""} {
      check_fail "$model has no pin [get_full_name $port]"
    } else {
      incr pins
    }
  }
  set stream [open $model]
  set text [read $stream]
  close $stream
  regexp {nom_voltage : ([0-9.]+)} $text -> voltage
  regexp {_(\d+)p(\d+)V_} $name -> volts decimals
  if {$voltage != "$volts.$decimals"} {
    check_fail "$model is at $voltage V"
  }
  set start [string first {pin("stub_data[0]")} $text]
  regexp -start $start {cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $text -> delay
  lappend delays $delay
  puts "lib $name: $pins of $ports ports, $voltage V, stub_data\[0\] clock to output $delay ns"
}
lassign $delays slow typical fast
if {!($fast < $typical && $typical < $slow)} {
  check_fail "clock to output does not fall from slow to fast: $delays"
}

# die abstract against the DEF
set stream [open $design_def]
while {[gets $stream line] >= 0 && ![regexp {^PINS (\d+)} $line -> die_pins]} {}
close $stream
read_lef $handoff_dir/maesteg.lef
set master [[ord::get_db] findMaster maesteg]
if {$master == "NULL"} {
  check_fail "maesteg.lef has no macro maesteg"
} else {
  set side [expr {[$master getWidth] / 1000.0}]
  set pins 0
  foreach mterm [$master getMTerms] {
    if {[llength [$mterm getMPins]] > 0} {
      incr pins
    }
  }
  set obstructions [$master getObstructions]
  set covered 0
  foreach obstruction $obstructions {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] == [$obstruction getTechLayer]
              && [$shape xMin] < [$obstruction xMax] && [$obstruction xMin] < [$shape xMax]
              && [$shape yMin] < [$obstruction yMax] && [$obstruction yMin] < [$shape yMax]} {
            incr covered
          }
        }
      }
    }
  }
  puts "lef: $side um by [expr {[$master getHeight] / 1000.0}] um, $pins of $die_pins pins with shapes,\
    [llength $obstructions] obstructions, $covered pin shapes under them"
  if {$side != $die_side || $pins != $die_pins || [llength $obstructions] == 0 || $covered > 0} {
    check_fail "abstract does not match the die"
  }
}
check_end
