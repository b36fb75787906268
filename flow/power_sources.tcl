source [file join [file dirname [info script]] read_design.tcl]

# feed points for the drop analysis: one on each core supply pad's link to
# the core ring, on the link's highest layer, inside the pad's outline
read_views
read_db $build_dir/[expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_eco"}].odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set sources {VDD {} VSS {}}
# links lie outside the core ring
set core [$block getCoreArea]
set ring_reach [expr {round(($ring_offset + 2 * $ring_width + $ring_spacing) * $dbu)}]
set ring_x0 [expr {[$core xMin] - $ring_reach}]
set ring_y0 [expr {[$core yMin] - $ring_reach}]
set ring_x1 [expr {[$core xMax] + $ring_reach}]
set ring_y1 [expr {[$core yMax] + $ring_reach}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set net_name [expr {$master == "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
  # Links from the grid generator end on the pad's edge, so the outline is
  # taken a little wider. On the west and east sides the generator links a
  # VDD pad through the next pad's vdd rail, so the link beside it is taken.
  set outline [$inst getBBox]
  set best {}
  foreach margin {2.0 100.0} {
    if {$best != {}} {
      break
    }
    set pad_x0 [expr {[$outline xMin] - round($margin * $dbu)}]
    set pad_y0 [expr {[$outline yMin] - round($margin * $dbu)}]
    set pad_x1 [expr {[$outline xMax] + round($margin * $dbu)}]
    set pad_y1 [expr {[$outline yMax] + round($margin * $dbu)}]
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [$shape getWireShapeType] == "RING"} {
        continue
      }
      if {[$shape xMin] >= $ring_x0 && [$shape xMax] <= $ring_x1 && [$shape yMin] >= $ring_y0 && [$shape yMax] <= $ring_y1} {
        continue
      }
      set x0 [expr {max([$shape xMin], $pad_x0)}]
      set y0 [expr {max([$shape yMin], $pad_y0)}]
      set x1 [expr {min([$shape xMax], $pad_x1)}]
      set y1 [expr {min([$shape yMax], $pad_y1)}]
      if {$x0 >= $x1 || $y0 >= $y1} {
        continue
      }
      set rank [lsearch $layers [[$shape getTechLayer] getName]]
      if {$best == {} || $rank > [lindex $best 0]} {
        set best [list $rank [[$shape getTechLayer] getName] [expr {($x0 + $x1) / 2 / $dbu}] [expr {($y0 + $y1) / 2 / $dbu}]]
      }
    }
  }
  }
  if {$best == {}} {
    error "no supply wire on pad [$inst getName]"
  }
  dict lappend sources $net_name [lrange $best 1 end]
}
set file [open $build_dir/power_sources.toml w]
foreach net {VDD VSS} {
  set points {}
  foreach point [dict get $sources $net] {
    lassign $point layer x y
    lappend points [format {["%s", %.2f, %.2f]} $layer $x $y]
  }
  puts $file "sources.$net = \[[join $points {, }]\]"
}
close $file
puts [read [set file [open $build_dir/power_sources.toml]]]
