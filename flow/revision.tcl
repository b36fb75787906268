# revision cells (doc/plan.rst, Release 2.3)
# One bit a row: the buffer mirrored, the low tie, one free site and the high
# tie mirrored. The joins between the tie outputs and the buffer input are
# drawn here, so that one shape of the bit's own layer decides each bit.
set revision_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5}
set revision_cell_width 1.92
set revision_row_height 3.78
set revision_gap 0.48
set revision_group_width [expr {3 * $revision_cell_width + $revision_gap}]
set revision_target {u_core/u_reg_file/response_data*}
set revision_margin 2.0

# pin access points in the group, um, row upright
# Each pin via's Metal1 lies inside the kit's pin shape, so that moving a
# Via1 cut moves no Metal1; L_HI takes its via turned for that reason.
set revision_point(A) {1.44 2.095}
set revision_point(L_LO) {3.36 0.63}
set revision_point(L_HI) [list [expr {3.84 + $revision_gap + 0.475}] 2.7]
set revision_pin_via(A) Via1_XX
set revision_pin_via(L_LO) Via1_XX
set revision_pin_via(L_HI) Via1_YX
set revision_column [expr {3.84 + $revision_gap / 2.0}]

# square pads that meet the minimum area alone (0.09 um2 on Metal1, 0.144 above)
set revision_pad(1) 0.31
set revision_pad(upper) 0.38

# cells by query, on names without the netlist's escapes
proc revision_cells {} {
  global revision_layers revision_found
  if {[info exists revision_found]} {
    return $revision_found
  }
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {/u_revision/g_revision\[(\d+)\]\.(u_out|u_low|u_high)$} [string map {\\ ""} [$inst getName]] -> bit role]} {
      dict set cells $bit $role $inst
    }
  }
  for {set bit 0} {$bit < [llength $revision_layers]} {incr bit} {
    foreach role {u_out u_low u_high} {
      if {![dict exists $cells $bit $role]} {
        error "revision bit $bit has no $role cell"
      }
    }
  }
  if {[dict size $cells] != [llength $revision_layers]} {
    error "[dict size $cells] revision bits in the netlist, [llength $revision_layers] layers"
  }
  set revision_found $cells
  return $cells
}

proc revision_instances {bit} {
  set cells [revision_cells]
  return [list [dict get $cells $bit u_out] [dict get $cells $bit u_low] [dict get $cells $bit u_high]]
}

proc revision_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# kept from the netlist on, so that no repair or timing-driven step
# removes the buffers or touches the ties' nets
proc keep_revision_cells {} {
  dict for {bit roles} [revision_cells] {
    dict for {role inst} $roles {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && [[$iterm getMTerm] getName] in {L_LO L_HI A}} {
          $net setDoNotTouch 1
        }
      }
    }
  }
}

# placement
# The group goes to the nearest place to the register file's response
# registers where nine rows are free of macros with their halo and pin
# strips, the keep-out, fixed cells and the via stacks under the TopMetal1
# straps, so that no grid shape lies among the joins.
proc place_revision_group {} {
  global revision_layers revision_group_width revision_target revision_margin macro_halo bank_channel
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows [llength $revision_layers]
  set width [revision_dbu $revision_group_width]
  set margin [revision_dbu $revision_margin]

  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $revision_target [string map {\\ ""} [$inst getName]]]} {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    error "no instance matches $revision_target"
  }
  set target_x [expr {$sum_x / $count}]
  set target_y [expr {$sum_y / $count}]

  set ours {}
  dict for {bit roles} [revision_cells] {
    dict for {role inst} $roles {
      lappend ours $inst
    }
  }
  set blocked {}
  set halo [revision_dbu $macro_halo]
  set strip [revision_dbu [expr {$bank_channel / 2.0}]]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$inst getMaster] getType] == "BLOCK"} {
      lassign $outline x0 y0 x1 y1
      lappend blocked [list [expr {$x0 - $halo - $strip}] [expr {$y0 - $halo - $strip}] \
        [expr {$x1 + $halo + $strip}] [expr {$y1 + $halo + $strip}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && [lsearch -exact $ours $inst] < 0} {
      lappend blocked $outline
    }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          continue
        }
        if {[[$sbox getTechLayer] getName] == "TopMetal1"} {
          lappend blocked [list [$sbox xMin] 0 [$sbox xMax] [[$block getDieArea] yMax]]
        }
      }
    }
  }

  # rows by their lower edge
  set spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set spans [$box yMin] [list [$box xMin] [$box xMax] $row]
  }
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]

  # rows nearest the target first; a row further off than the best place so
  # far ends the search
  set candidates {}
  foreach y [dict keys $spans] {
    lappend candidates [list [expr {abs($y - $target_y)}] $y]
  }
  set best {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate row_cost y
    if {[llength $best] && $row_cost >= [lindex $best 0]} {
      break
    }
    lassign [dict get $spans $y] row_x0
    set x [expr {$row_x0 + ($target_x - $row_x0) / $site * $site}]
    for {set step 0} {$step < 2000} {incr step} {
      if {[llength $best] && $row_cost + $step * $site >= [lindex $best 0]} {
        break
      }
      foreach left [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
        if {[revision_fits $left $y $width $rows $height $margin $spans $blocked]} {
          set best [list [expr {$row_cost + $step * $site}] $left $y]
          break
        }
      }
    }
  }
  if {[llength $best]} {
    lassign $best cost left y
    for {set bit 0} {$bit < $rows} {incr bit} {
      set row_y [expr {$y + $bit * $height}]
      place_revision_bit $bit $left $row_y [lindex [dict get $spans $row_y] 2]
    }
    puts [format "revision group at %.2f %.2f um, %.1f um from the response registers" \
      [expr {$left / double($dbu)}] [expr {$y / double($dbu)}] [expr {$cost / double($dbu)}]]
    return
  }
  error "no place for the revision group"
}

proc revision_fits {left y width rows height margin spans blocked} {
  for {set index 0} {$index < $rows} {incr index} {
    set row_y [expr {$y + $index * $height}]
    if {![dict exists $spans $row_y]} {
      return 0
    }
    lassign [dict get $spans $row_y] row_x0 row_x1
    if {$left < $row_x0 || $left + $width > $row_x1} {
      return 0
    }
  }
  set x0 [expr {$left - $margin}]
  set y0 [expr {$y - $margin}]
  set x1 [expr {$left + $width + $margin}]
  set y1 [expr {$y + $rows * $height + $margin}]
  foreach other $blocked {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
      return 0
    }
  }
  return 1
}

# The free site between the ties is narrower than any logic cell, so only a
# filler cell can land there, and the group stays whole.
proc place_revision_bit {bit x y row} {
  global revision_cell_width revision_gap
  set offsets [list 0 [revision_dbu $revision_cell_width] [revision_dbu [expr {2 * $revision_cell_width + $revision_gap}]]]
  if {[$row getOrient] == "R0"} {
    set orients {MY R0 MY}
  } else {
    set orients {R180 MX R180}
  }
  foreach inst [revision_instances $bit] offset $offsets orient $orients {
    $inst setOrient $orient
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
}

# group coordinates
proc revision_frame {bit} {
  lassign [revision_instances $bit] buffer tie_low
  lassign [$buffer getLocation] origin_x
  lassign [$tie_low getLocation] unused origin_y
  return [list $origin_x $origin_y [expr {[$tie_low getOrient] == "MX"}]]
}

proc revision_at {frame x y} {
  global revision_row_height
  lassign $frame origin_x origin_y flipped
  if {$flipped} {
    set y [expr {$revision_row_height - $y}]
  }
  return [list [expr {$origin_x + [revision_dbu $x]}] [expr {$origin_y + [revision_dbu $y]}]]
}

proc revision_box {frame x1 y1 x2 y2} {
  lassign [revision_at $frame $x1 $y1] first_x first_y
  lassign [revision_at $frame $x2 $y2] second_x second_y
  return [list [expr {min($first_x, $second_x)}] [expr {min($first_y, $second_y)}] \
    [expr {max($first_x, $second_x)}] [expr {max($first_y, $second_y)}]]
}

# the two tie nets and the buffer's value
proc revision_nets {bit} {
  lassign [revision_instances $bit] buffer tie_low tie_high
  set zero [[$tie_low findITerm L_LO] getNet]
  set one [[$tie_high findITerm L_HI] getNet]
  set input [[$buffer findITerm A] getNet]
  if {$zero == "NULL" || $one == "NULL"} {
    error "revision bit $bit: tie output without a net"
  }
  if {$input == $zero} {
    return [list $zero $one 0]
  }
  if {$input == $one} {
    return [list $zero $one 1]
  }
  error "revision bit $bit: buffer input on neither tie net"
}

# drawing plan
# Each net gets one path of steps in group um: {start LAYER x y}, {to x y},
# {via NAME}, {pad WIDTH} around the current point and {rect x1 y1 x2 y2}.
proc revision_level {layer} {
  return [string index $layer end]
}

proc revision_pad_width {level} {
  global revision_pad
  if {$level == 1} {
    return $revision_pad(1)
  }
  return $revision_pad(upper)
}

# up from a pin to its pad in the column on Metal(top); for Metal1 the path
# climbs to Metal2 and comes back down in the free site
proc revision_riser {pin top} {
  global revision_point revision_pin_via revision_column
  lassign $revision_point($pin) x y
  set steps [list [list start Metal1 $x $y] [list via $revision_pin_via($pin)] [list pad [revision_pad_width 2]]]
  lappend steps [list to $revision_column $y] [list pad [revision_pad_width 2]]
  if {$top == 1} {
    lappend steps [list via Via1_XX] [list pad [revision_pad_width 1]]
  }
  for {set level 2} {$level < $top} {incr level} {
    lappend steps [list via Via${level}_XX] [list pad [revision_pad_width [expr {$level + 1}]]]
  }
  return $steps
}

proc revision_descent {pin top} {
  global revision_point revision_pin_via
  lassign $revision_point($pin) x y
  set steps {}
  if {$top == 1} {
    lappend steps [list via Via1_XX] [list pad [revision_pad_width 2]]
  }
  for {set level [expr {$top - 1}]} {$level >= 2} {incr level -1} {
    lappend steps [list via Via${level}_XX] [list pad [revision_pad_width $level]]
  }
  lappend steps [list to $x $y] [list pad [revision_pad_width 2]] [list via $revision_pin_via($pin)]
  return $steps
}

# Via1: a Metal2 comb over all three pin vias, the same for both values
proc revision_via1_comb {} {
  global revision_point
  lassign $revision_point(A) input_x input_y
  lassign $revision_point(L_LO) low_x low_y
  lassign $revision_point(L_HI) high_x high_y
  set half [expr {[revision_pad_width 2] / 2.0}]
  set comb [list \
    [list rect [expr {$input_x - $half}] [expr {$input_y - 0.1}] [expr {$high_x + 0.1}] [expr {$input_y + 0.1}]] \
    [list rect [expr {$low_x - 0.1}] [expr {$low_y - $half}] [expr {$low_x + 0.1}] [expr {$input_y + 0.1}]] \
    [list rect [expr {$high_x - 0.1}] [expr {$input_y - 0.1}] [expr {$high_x + 0.1}] [expr {$high_y + $half}]]]
  foreach pin {A L_LO L_HI} {
    lassign $revision_point($pin) x y
    lappend comb [list rect [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  }
  return $comb
}

# steps of the low tie's net and of the high tie's net
proc revision_plan {layer value} {
  global revision_point revision_pin_via revision_column
  set level [revision_level $layer]
  set pins {L_LO L_HI}
  set driver [lindex $pins $value]
  set idle [lindex $pins [expr {!$value}]]
  lassign $revision_point(A) input_x input_y

  if {[string match Metal* $layer]} {
    # the strap from the driver's pad to the input's pad
    set active [revision_riser $driver $level]
    lappend active [list to $revision_column $input_y] [list pad [revision_pad_width $level]]
    set active [concat $active [revision_descent A $level]]
    set standby [revision_riser $idle $level]
  } elseif {$level == 1} {
    # the cut on one tie pin
    lassign $revision_point($driver) x y
    set active [concat [list [list start Metal1 $x $y] [list via $revision_pin_via($driver)]] [revision_via1_comb]]
    lappend active [list to $x $input_y] [list to $input_x $input_y] [list via $revision_pin_via(A)]
    set standby {}
  } else {
    # the cut from the driver's pad into a bar on the layer above
    set half [expr {[revision_pad_width [expr {$level + 1}]] / 2.0}]
    set bar [list rect [expr {$revision_column - $half}] [expr {[lindex $revision_point(L_LO) 1] - $half}] \
      [expr {$revision_column + $half}] [expr {[lindex $revision_point(L_HI) 1] + $half}]]
    set active [revision_riser $driver $level]
    lappend active [list via Via${level}_XX] $bar [list to $revision_column $input_y]
    set active [concat $active [revision_descent A [expr {$level + 1}]]]
    set standby [revision_riser $idle $level]
  }

  if {$value} {
    return [list $standby $active]
  }
  return [list $active $standby]
}

# drawing
proc revision_next_layer {via layer} {
  if {[[$via getBottomLayer] getName] == [$layer getName]} {
    return [$via getTopLayer]
  }
  return [$via getBottomLayer]
}

proc draw_routed_path {net frame steps} {
  set tech [ord::get_db_tech]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach step $steps {
    switch [lindex $step 0] {
      start {
        set layer [$tech findLayer [lindex $step 1]]
        set point [revision_at $frame {*}[lrange $step 2 3]]
        $encoder newPath $layer ROUTED
        $encoder addPoint {*}$point
      }
      to {
        set next [revision_at $frame {*}[lrange $step 1 2]]
        if {$next != $point} {
          $encoder addPoint {*}$next
        }
        set point $next
      }
      via {
        set via [$tech findVia [lindex $step 1]]
        $encoder addTechVia $via
        set layer [revision_next_layer $via $layer]
      }
      pad {
        set half [revision_dbu [expr {[lindex $step 1] / 2.0}]]
        $encoder addRect [expr {-$half}] [expr {-$half}] $half $half
      }
      rect {
        lassign [revision_box $frame {*}[lrange $step 1 4]] x1 y1 x2 y2
        lassign $point x y
        $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
      }
    }
  }
  $encoder end
}

proc revision_clear {net} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The joins are drawn before routing as ordinary wires of nets that are
# dont_touch, which the routers neither guide nor route again.
proc draw_revision_routed {} {
  global revision_layers
  for {set bit 0} {$bit < [llength $revision_layers]} {incr bit} {
    draw_revision_bit_routed $bit [lindex $revision_layers $bit]
  }
}

proc draw_revision_bit_routed {bit layer} {
  set frame [revision_frame $bit]
  lassign [revision_nets $bit] zero one value
  foreach net [list $zero $one] steps [revision_plan $layer $value] {
    revision_clear $net
    $net setDoNotTouch 1
    if {[llength $steps]} {
      draw_routed_path $net $frame $steps
    }
  }
}

# the value of every bit, Metal1 first
proc revision_values {} {
  global revision_layers
  set values {}
  for {set bit 0} {$bit < [llength $revision_layers]} {incr bit} {
    lappend values [lindex [revision_nets $bit] 2]
  }
  return $values
}

# one box a bit in um, which density fill keeps off on every metal
proc revision_fill_boxes {} {
  global revision_layers
  set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set boxes {}
  for {set bit 0} {$bit < [llength $revision_layers]} {incr bit} {
    lassign [revision_instances $bit] buffer tie_low tie_high
    set box [$tie_low getBBox]
    lappend boxes [format "%.3f %.3f %.3f %.3f" [expr {[[$buffer getBBox] xMin] / $scale}] [expr {[$box yMin] / $scale}] \
      [expr {[[$tie_high getBBox] xMax] / $scale}] [expr {[$box yMax] / $scale}]]
  }
  return $boxes
}
