source [file join [file dirname [info script]] read_design.tcl]
source $flow_dir/checks.tcl
source $flow_dir/revision.tcl

# The revision step of a metal-only change on a routed database: FROM, TO
# and TOUCHED, the layers that the change touches, in the environment. It
# sets one bit by the rule of doc/interface.rst (Revision) and moves that
# bit's join, and nothing else.
load_stage $::env(FROM)
set block [ord::get_db_block]
set touched $::env(TOUCHED)
foreach layer $touched {
  if {$layer ni $revision_layers && $layer ni {TopVia1 TopMetal1 TopVia2 TopMetal2}} {
    error "TOUCHED names $layer, which is no metal or via layer above the contacts"
  }
}

# the lowest touched layer whose bit is clear, else the lowest clear bit
set before [revision_values]
set chosen -1
for {set bit 0} {$bit < [llength $revision_layers]} {incr bit} {
  if {[lindex $revision_layers $bit] in $touched && [lindex $before $bit] == 0} {
    set chosen $bit
    break
  }
}
if {$chosen < 0} {
  set chosen [lsearch -exact $before 0]
}
if {$chosen < 0} {
  error "every revision bit is set: the next change needs an all-layer release"
}
set layer [lindex $revision_layers $chosen]

# places and masters of every cell, and every other net's wires, before
set cells_before {}
foreach inst [$block getInsts] {
  lappend cells_before [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# the buffer's input onto the high tie's net, and the join redrawn
lassign [revision_instances $chosen] buffer
lassign [revision_nets $chosen] zero one value
foreach object [list $buffer $zero $one] {
  $object setDoNotTouch 0
}
set input [$buffer findITerm A]
$input disconnect
$input connect $one
foreach object [list $buffer $zero $one] {
  $object setDoNotTouch 1
}
draw_revision_bit_routed $chosen $layer

set after [revision_values]
set stepped 0
for {set bit 0} {$bit < [llength $revision_layers]} {incr bit} {
  if {[lindex $after $bit] != [lindex $before $bit]} {
    incr stepped
    if {$bit != $chosen || [lindex $after $bit] != 1} {
      check_fail "revision bit $bit changed from [lindex $before $bit] to [lindex $after $bit]"
    }
  }
}
if {$stepped != 1} {
  check_fail "$stepped revision bits changed, one must"
}
set cells_after {}
foreach inst [$block getInsts] {
  lappend cells_after [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
if {$cells_after != $cells_before} {
  check_fail "a cell was added, removed, resized or moved"
}
puts "revision step: touched $touched, bit $chosen ($layer) set, bits [join $before {}] to [join $after {}], Metal1 first"

detailed_route -check_only -output_drc $build_dir/$::env(TO)_drc.rpt -verbose 1
set violations [regexp -all -line {^violation type} [read [set file [open $build_dir/$::env(TO)_drc.rpt]]]]
close $file
set antennas [check_antennas -report_file $build_dir/$::env(TO)_antenna.rpt]
save_stage $::env(TO)

set layout_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {COVER PAD_SPACER} || [string match sg13g2_fill_* [$master getName]]} {
    lappend layout_only [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $layout_only] $build_dir/$::env(TO).v
set record [open $build_dir/$::env(TO)_revision.txt w]
puts $record "touched $touched"
puts $record "bit $chosen $layer"
puts $record "bits [join $after {}]"
close $record

puts "router_violations $violations antenna_violations $antennas"
if {$violations > 0 || $antennas > 0} {
  check_fail "$violations router violations and $antennas antenna violations after the revision step"
}
check_end
