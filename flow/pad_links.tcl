# links from the north and south core supply pads to the core ring
# The grid generator links pads only where the link can leave the pad on the
# layer of the ring's crossing side. On the north and south sides the pads'
# inner rails lie on TopMetal1 with vss nearest the core, so those pads are
# linked here: a VDD pad by TopMetal2 from its own TopMetal2 pin to the outer
# VDD ring, a VSS pad by TopMetal1 from its vss rail to the inner VSS ring,
# with a via array onto the ring.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die_mid [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set link_width [expr {round(20.0 * $dbu)}]
set link_spacing [expr {round(5.0 * $dbu)}]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]

# the pad pin's shapes on one layer, in die coordinates
proc pin_boxes {inst pin layer} {
  set boxes {}
  set transform [$inst getTransform]
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] == $layer} {
        set rect [$box getBox]
        $transform apply $rect
        lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $boxes
}

# horizontal ring segments of a net on one layer
proc ring_rows {net layer} {
  set rows {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] == $layer && [$box getWireShapeType] == "RING"
          && [$box getDX] > [$box getDY]} {
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $rows
}

# supply shapes of other nets on a layer that a box would come near
proc blocked {block layer box spacing own} {
  lassign $box x0 y0 x1 y1
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} || $net == $own} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] != $layer} {
          continue
        }
        if {[$shape xMin] < $x1 + $spacing && $x0 - $spacing < [$shape xMax]
            && [$shape yMin] < $y1 + $spacing && $y0 - $spacing < [$shape yMax]} {
          return 1
        }
      }
    }
  }
  return 0
}

# a via array between TopMetal1 and TopMetal2 that fills a box
# the generate rule for a cut layer, whatever the technology file calls it
proc cut_rule {tech cut_layer} {
  foreach rule [$tech getViaGenerateRules] {
    for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
      if {[[[$rule getViaLayerRule $index] getLayer] getName] == $cut_layer} {
        return $rule
      }
    }
  }
  error "no via rule for $cut_layer"
}

proc top_via {block tech box} {
  lassign $box x0 y0 x1 y1
  set dbu [$block getDbUnitsPerMicron]
  set cut [expr {round(0.9 * $dbu)}]
  set gap [expr {round(1.96 * $dbu)}]
  set enclosure [expr {round(0.5 * $dbu)}]
  set columns [expr {($x1 - $x0 - 2 * $enclosure + $gap) / ($cut + $gap)}]
  set rows [expr {($y1 - $y0 - 2 * $enclosure + $gap) / ($cut + $gap)}]
  set name "pad_link_via_${columns}x$rows"
  set via [$block findVia $name]
  if {$via == "NULL"} {
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule [cut_rule $tech TopVia2]
    set params [odb::new_dbViaParams]
    odb::dbViaParams_setBottomLayer $params [$tech findLayer TopMetal1]
    odb::dbViaParams_setCutLayer $params [$tech findLayer TopVia2]
    odb::dbViaParams_setTopLayer $params [$tech findLayer TopMetal2]
    odb::dbViaParams_setXCutSize $params $cut
    odb::dbViaParams_setYCutSize $params $cut
    odb::dbViaParams_setXCutSpacing $params $gap
    odb::dbViaParams_setYCutSpacing $params $gap
    foreach side {XBottomEnclosure YBottomEnclosure XTopEnclosure YTopEnclosure} {
      odb::dbViaParams_set$side $params $enclosure
    }
    odb::dbViaParams_setNumCutCols $params $columns
    odb::dbViaParams_setNumCutRows $params $rows
    $via setViaParams $params
  }
  return $via
}

# the widest part of x0..x1 that keeps clear of the net's vias in a row
proc clear_span {net x0 x1 y0 y1 clearance} {
  set taken {}
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] || [$shape yMax] <= $y0 || [$shape yMin] >= $y1} {
        continue
      }
      if {[$shape xMax] + $clearance > $x0 && [$shape xMin] - $clearance < $x1} {
        lappend taken [list [expr {[$shape xMin] - $clearance}] [expr {[$shape xMax] + $clearance}]]
      }
    }
  }
  set best [list $x0 $x0]
  set start $x0
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span left right
    if {$left - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start $left]
    }
    set start [expr {max($start, $right)}]
  }
  if {$x1 - $start > [lindex $best 1] - [lindex $best 0]} {
    set best [list $start $x1]
  }
  return $best
}

set via_clearance [expr {round(2.0 * $dbu)}]
set links 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set pad [$inst getBBox]
  # pads of the west and east sides lie across, and the grid generator links them
  if {[$pad getDX] > [$pad getDY]} {
    continue
  }
  set north [expr {[$pad yMin] > $die_mid}]
  set south [expr {!$north}]
  set net_name [expr {$master == "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
  set net [$block findNet $net_name]
  set layer [expr {$net_name == "VDD" ? $top2 : $top1}]
  set pin_box [lindex [pin_boxes $inst [string tolower $net_name] $layer] end]
  if {$net_name == "VSS"} {
    # the rail nearest the core
    foreach box [pin_boxes $inst vss $top1] {
      if {($north && [lindex $box 1] < [lindex $pin_box 1]) || ($south && [lindex $box 3] > [lindex $pin_box 3])} {
        set pin_box $box
      }
    }
  }

  # the ring row of this net on the pad's side
  set ring {}
  foreach row [ring_rows $net $top2] {
    if {($north && [lindex $row 1] > $die_mid) || ($south && [lindex $row 3] < $die_mid)} {
      set ring $row
    }
  }
  if {$ring == {}} {
    error "pad links: no $net_name ring row beside [$inst getName]"
  }
  if {$north} {
    set y0 [lindex $ring 1]
    set y1 [lindex $pin_box 3]
  } else {
    set y0 [lindex $pin_box 1]
    set y1 [lindex $ring 3]
  }

  # the first place across the pin that keeps clear of other supply shapes
  set placed 0
  for {set x [lindex $pin_box 0]} {$x + $link_width <= [lindex $pin_box 2]} {incr x [expr {round(1.0 * $dbu)}]} {
    set box [list $x $y0 [expr {$x + $link_width}] $y1]
    if {![blocked $block $layer $box $link_spacing $net]} {
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "pad links: no room for a link from [$inst getName]"
  }
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $layer {*}$box STRIPE
  if {$layer == $top1} {
    # A grid strap of the same net can cross the ring under the link and
    # bring its own via array, so the link's array keeps clear of it.
    lassign [clear_span $net $x [expr {$x + $link_width}] [lindex $ring 1] [lindex $ring 3] $via_clearance] via_x0 via_x1
    set via_box [list $via_x0 [lindex $ring 1] $via_x1 [lindex $ring 3]]
    set via [top_via $block $tech $via_box]
    odb::dbSBox_create $wire $via [expr {($via_x0 + $via_x1) / 2}] \
      [expr {([lindex $ring 1] + [lindex $ring 3]) / 2}] STRIPE
  }
  incr links
  puts "pad link: [$inst getName] to the $net_name ring on [$layer getName]"
}
puts "pad links: $links"
