source [file join [file dirname [info script]] pad_order.tcl]

set block [ord::get_db_block]

# a port's pad is the pad instance on the port's net
proc pad_of {block entry} {
  set inst [$block findInst $entry]
  if {$inst != "NULL"} {
    return $inst
  }
  set bterm [$block findBTerm $entry]
  if {$bterm == "NULL"} {
    error "pad plan names $entry, which is neither a port nor an instance"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match "PAD*" [$master getType]]} {
      return [$iterm getInst]
    }
  }
  error "port $entry has no pad"
}

# the platform's pad views place the corner cells on the pad site too
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_ioSite -offset $io_offset

# pads spread evenly between the corners, lower left on the 1 um pad site
set row_start [expr {$io_offset + $io_height}]
set row_length [expr {$die_side - 2 * $row_start}]
foreach side {north south west east} row {IO_NORTH IO_SOUTH IO_WEST IO_EAST} {
  set count [llength $pad_order($side)]
  set slot [expr {$row_length / $count}]
  set index 0
  foreach entry $pad_order($side) {
    set centre [expr {$row_start + ($index + 0.5) * $slot}]
    set location [expr {round($centre - $pad_width / 2.0)}]
    place_pad -row $row -location $location [[pad_of $block $entry] getName]
    incr index
  }
}

place_corners sg13g2_Corner

set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_SOUTH IO_WEST IO_EAST} {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

# bond pads outside every pad cell, and the ports on them
set pad_cells {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match "PAD_INPUT" $type] || [string match "PAD_OUTPUT" $type] || [string match "PAD_INOUT" $type] || [string match "PAD_POWER" $type]} {
    lappend pad_cells [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset [list [expr {($pad_width - $bondpad_size) / 2.0}] -$bondpad_size] {*}$pad_cells
place_io_terminals */pad

# one pin a signal port, on its bond pad's Metal5
# The terminals land on the pad cell's pin and on the bond pad, both on
# TopMetal2. Signals stay on Metal1 to Metal5 and the router takes one pin a
# port, so each signal port keeps a single pin on the bond pad's Metal5.
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bond ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] == "bondpad_70x70"} {
      set bond [$iterm getInst]
    }
  }
  if {$bond == ""} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set box [$bond getBBox]
  odb::dbBox_create $bpin $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $bpin setPlacementStatus FIRM
}

remove_io_rows
