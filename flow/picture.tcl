# openroad -exit flow/picture.tcl, with DEF, IMAGE and MARKS in the environment
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
source $flow_dir/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $io_lef
read_lef $bondpad_lef
foreach macro $sram_masters {
  read_lef $pdk_dir/sg13g2_sram/lef/$macro.lef
}
read_lef $root_dir/views/tdmon.lef
read_def $::env(DEF)

# the supply wires hide the cells at this scale, so they are left out of the picture
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

# The picture shows the die with a small margin. The spare clusters and the
# revision cells are too small to be seen at this scale, so their outlines,
# grown by 15 um (25 um for the revision cells), are written in pixels for
# flow/picture_marks.py to draw over the image, each with the number of its
# cells that a change uses (USED lists them).
set used {}
if {[info exists ::env(USED)] && $::env(USED) != ""} {
  set file [open $::env(USED)]
  set used [split [string trim [read $file]] "\n"]
  close $file
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set margin [expr {0.025 * ([$die xMax] - [$die xMin])}]
set x0 [expr {[$die xMin] - $margin}]
set y0 [expr {[$die yMin] - $margin}]
set side [expr {[$die xMax] - [$die xMin] + 2 * $margin}]
set width 512
set scale [expr {double($width) / $side}]
set boxes [dict create]
set counts [dict create]
foreach inst [$block getInsts] {
  if {[regexp {/u_revision/} [string map {\\ ""} [$inst getName]]]} {
    set cluster revision
  } elseif {![regexp {^(spare_c\d+)_} [$inst getName] -> cluster]} {
    continue
  }
  set box [$inst getBBox]
  set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $boxes $cluster]} {
    lassign [dict get $boxes $cluster] a b c d
    set outline [list [expr {min($a, [$box xMin])}] [expr {min($b, [$box yMin])}] [expr {max($c, [$box xMax])}] [expr {max($d, [$box yMax])}]]
  }
  dict set boxes $cluster $outline
  if {![dict exists $counts $cluster]} {
    dict set counts $cluster 0
  }
  if {[$inst getName] in $used} {
    dict incr counts $cluster
  }
}
set marks [open $::env(MARKS) w]
dict for {cluster outline} $boxes {
  lassign $outline a b c d
  set grow [expr {($cluster == "revision" ? 25 : 15) * $dbu}]
  puts $marks [format "%s %d %d %d %d %d" $cluster [dict get $counts $cluster] \
    [expr {round(($a - $grow - $x0) * $scale)}] [expr {round($width - ($d + $grow - $y0) * $scale)}] \
    [expr {round(($c + $grow - $x0) * $scale)}] [expr {round($width - ($b - $grow - $y0) * $scale)}]]
}
close $marks

save_image -area [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
  [expr {($x0 + $side) / double($dbu)}] [expr {($y0 + $side) / double($dbu)}]] \
  -width $width -display_option {{Heat Maps/Placement Density} true} $::env(IMAGE)
