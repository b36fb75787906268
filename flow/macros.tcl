set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set core_cx [expr {($core_llx + $core_urx) / 2.0}]

proc master_size {block pattern} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match $pattern [$master getName]]} {
      set dbu [$block getDbUnitsPerMicron]
      return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
    }
  }
  error "no instance of $pattern"
}

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc place_fixed {name x y orient} {
  place_macro -macro_name $name -location [list [snap $x 0.48] [snap $y 0.01]] -orientation $orient
}

# monitor in the southwest keep-out, flush with the core corner
set monitor [$block findInst u_tdmon]
$monitor setOrient R0
$monitor setOrigin [$core xMin] [$core yMin]
$monitor setPlacementStatus FIRM

# The grid ends its straps a little inside a macro's obstruction, so the
# keep-out gets a TopMetal1 obstruction of its own with a margin. The lower
# layers stay open beside it for the monitor's pins and the rows' rails.
# The monitor's own supply bars on TopMetal1 stay open, with the gap that its
# abstract leaves beside them, so that the grid's TopMetal2 straps can drop
# vias onto them.
set keepout_margin 5.0
set tech [[ord::get_db] getTech]
set topmetal1 [$tech findLayer TopMetal1]
set keepout_x0 [expr {[$core xMin] - round($keepout_margin * $dbu)}]
set keepout_x1 [expr {[$core xMin] + round(($keepout_side + $keepout_margin) * $dbu)}]
set keepout_y0 [expr {[$core yMin] - round($keepout_margin * $dbu)}]
set keepout_y1 [expr {[$core yMin] + round(($keepout_side + $keepout_margin) * $dbu)}]
set supply_gap [expr {round(2.0 * $dbu)}]
set openings {}
foreach iterm [$monitor getITerms] {
  if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] == $topmetal1} {
        lappend openings [list [expr {[$core xMin] + [$box xMin] - $supply_gap}] [expr {[$core xMin] + [$box xMax] + $supply_gap}]]
      }
    }
  }
}
if {[llength $openings] != 2} {
  error "the monitor abstract has [llength $openings] supply bars on TopMetal1, not 2"
}
set left $keepout_x0
foreach opening [lsort -integer -index 0 $openings] {
  odb::dbObstruction_create $block $topmetal1 $left $keepout_y0 [lindex $opening 0] $keepout_y1
  set left [lindex $opening 1]
}
odb::dbObstruction_create $block $topmetal1 $left $keepout_y0 $keepout_x1 $keepout_y1

# banks: two columns of four around the spine, pin edges paired across two channels
lassign [master_size $block RM_IHPSG13_2P_512x32*] bank_width bank_height
set west_x [expr {$core_cx - $bank_spine / 2.0 - $bank_width}]
set east_x [expr {$core_cx + $bank_spine / 2.0}]
set row_y(1) [expr {$core_ury - $bank_top_strip - $bank_height}]
set row_y(2) [expr {$row_y(1) - $bank_channel - $bank_height}]
set row_y(3) [expr {$row_y(2) - $bank_stack_gap - $bank_height}]
set row_y(4) [expr {$row_y(3) - $bank_channel - $bank_height}]
# the macros' pins are on their south edge, so rows 2 and 4 are mirrored to face them north
set row_orient(1) R0
set row_orient(2) MX
set row_orient(3) R0
set row_orient(4) MX
for {set bank 0} {$bank < 8} {incr bank} {
  set row [expr {$bank / 2 + 1}]
  set x [expr {$bank % 2 == 0 ? $west_x : $east_x}]
  place_fixed u_core/u_bank$bank/u_macro $x $row_y($row) $row_orient($row)
}

# factor tables below the spine, pins facing the lanes
lassign [master_size $block RM_IHPSG13_1P_256x16*] table_width table_height
set table_gap 40.0
set table_y [expr {$row_y(4) - $bank_channel - $table_height}]
place_fixed u_core/u_factor_a/u_macro [expr {$core_cx - $table_gap / 2.0 - $table_width}] $table_y MX
place_fixed u_core/u_factor_b/u_macro [expr {$core_cx + $table_gap / 2.0}] $table_y MX

# stub fifo unrotated in the southeast, pin edge facing best_two
# A quarter turn would lay its Metal4 supply pins parallel to the Metal5 straps.
lassign [master_size $block RM_IHPSG13_2P_256x32*] fifo_width fifo_height
place_fixed u_core/u_stub_ram/u_macro [expr {$core_urx - $fifo_width}] $core_lly MX

# rows stop at the macros, the keep-out included
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# nothing useful fits between the back-to-back rows 2 and 3
foreach bank_x [list $west_x $east_x] {
  set blockage [odb::dbBlockage_create $block \
    [expr {round($bank_x * $dbu)}] [expr {round(($row_y(3) + $bank_height) * $dbu)}] \
    [expr {round(($bank_x + $bank_width) * $dbu)}] [expr {round($row_y(2) * $dbu)}]]
}
