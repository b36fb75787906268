source [file join [file dirname [info script]] handoff_views.tcl]

read_layouts
read_def $design_def
set block [ord::get_db_block]

# netlist without the cells that carry no logic
set layout_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {COVER PAD_SPACER} || [string match sg13g2_fill_* [$master getName]]} {
    lappend layout_only [$master getName]
  }
}
set netlist $handoff_dir/maesteg.v
write_verilog -remove_cells [lsort -unique $layout_only] $netlist
require_output $netlist

# the same netlist with the supply pins of every cell, pad and macro
set supply_netlist $handoff_dir/maesteg_pg.v
write_verilog -include_pwr_gnd -remove_cells [lsort -unique $layout_only] $supply_netlist
require_output $supply_netlist

# die abstract
# Every layer in use is blocked over the whole die, the pads included. On
# each layer that carries pad pins, the obstruction is cut back to the inner
# edge of the pins and, along the edges, to the gaps between them, so that
# the pads stay open for bonding.
set die [[$block getDieArea] xMax]
set units [$block getDefUnits]
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pins [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc microns {values} {
  global units
  set result {}
  foreach value $values {
    lappend result [format %g [expr {double($value) / $units}]]
  }
  return $result
}

proc open_obstruction {boxes} {
  global die
  set depth 0
  set spans {west {} east {} south {} north {}}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set reach [expr {min($x1, $y1, $die - $x0, $die - $y0)}]
    set depth [expr {max($depth, $reach)}]
    set distances [list west $x0 east [expr {$die - $x1}] south $y0 north [expr {$die - $y1}]]
    set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    if {$side in {west east}} {
      dict lappend spans $side [list $y0 $y1]
    } else {
      dict lappend spans $side [list $x0 $x1]
    }
  }
  set rects [list [list $depth $depth [expr {$die - $depth}] [expr {$die - $depth}]]]
  foreach side {west east south north} {
    set from 0
    foreach span [concat [lsort -integer -index 0 [dict get $spans $side]] [list [list $die $die]]] {
      lassign $span low high
      if {$low > $from} {
        switch $side {
          west {lappend rects [list 0 $from $depth $low]}
          east {lappend rects [list [expr {$die - $depth}] $from $die $low]}
          south {lappend rects [list $from 0 $low $depth]}
          north {lappend rects [list $from [expr {$die - $depth}] $low $die]}
        }
      }
      set from [expr {max($from, $high)}]
    }
  }
  set text ""
  foreach rect $rects {
    append text "     RECT  [microns $rect] ;\n"
  }
  return $text
}

set abstract $handoff_dir/maesteg.lef
write_abstract_lef -bloat_occupied_layers $abstract
set file [open $abstract]
set text [read $file]
close $file
set start [string first "\n  OBS" $text]
if {$start < 0} {
  puts "ERROR: no obstructions in $abstract"
  exit 1
}
set blocked [string range $text $start end]
foreach {layer boxes} $pins {
  set pattern "(LAYER $layer ;\n)\\s*RECT\[^;\]*;\n"
  if {![regsub $pattern $blocked "\\1[open_obstruction $boxes]" blocked]} {
    puts "ERROR: pins on $layer but no obstruction there in $abstract"
    exit 1
  }
}
set file [open $abstract w]
puts -nonewline $file "[string range $text 0 [expr {$start - 1}]]$blocked"
close $file
require_output $abstract
