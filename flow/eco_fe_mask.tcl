source [file join [file dirname [info script]] read_design.tcl]
source $flow_dir/checks.tcl

# Release 1.2: the front-end port mask, wired from spare cells of the
# release 1.1 layout in the metal and via layers alone. No cell is added,
# moved, sized or removed, and no repair runs, because any of those would
# change the base layers.
set eco_dir $::env(ECO_BUILD)
file mkdir $eco_dir
set ::clock_tree_built 1
load_stage 7_eco both
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
source $::env(ECO_NETS)

# spare cells of each mask bit: register, write select, read-back
# The registers hang on leaves of the register tree, the tree of the
# register file itself. Bit order is that of FE_PARITY_PORTS.
set mask_bits {
  0 top0  spare_c10_sdfrbpq_1_0 spare_c10_mux2_1_0 {spare_c10_a21o_1_0 a21o}
  1 top1  spare_c10_sdfrbpq_1_1 spare_c10_mux2_1_1 {spare_c06_a21o_1_0 a21o}
  2 rowa0 spare_c06_sdfrbpq_1_0 spare_c06_mux2_1_0 {spare_c23_mux2_1_1 mux2}
  3 rowa1 spare_c06_sdfrbpq_1_1 spare_c06_mux2_1_1 {spare_c22_a21o_1_0 a21o}
  4 rowb0 spare_c23_sdfrbpq_1_0 spare_c23_mux2_1_0 {spare_c23_a21o_1_0 a21o}
  5 rowb1 spare_c22_sdfrbpq_1_0 spare_c22_mux2_1_0 {spare_c22_mux2_1_1 mux2}
}

# address 0x05 decode and the two strobes
set decode_cells {
  spare_c23_nor2_1_0 spare_c23_nand2_1_0 spare_c23_nor2_1_1 spare_c23_nand2_1_1
  spare_c06_nor2_1_0 spare_c06_nor2_1_1
}

# Mask gates of each port, beside the receivers. The receivers' logic takes
# capture-and-accept in both polarities, so a port gets the masked signal
# (the accept of a masked port held low) and, where its logic wants it, the
# inverse. Cells of different kinds do the same job, from what the clusters
# near the receivers hold, with the cluster's tie-high as a constant input.
set gate_cells {
  top0  {spare_c13_nor2_1_0 nor2}  {}
  top1  {}                         {spare_c13_a21o_1_0 a21o}
  rowa0 {spare_c10_nor2_1_0 nor2}  {spare_c10_inv_2_0 inv}
  rowa1 {spare_c10_nor2_1_1 nor2}  {spare_c10_inv_2_1 inv}
  rowb0 {spare_c10_a21oi_1_0 a21oi} {spare_c10_nand2_1_0 nand2}
  rowb1 {spare_c10_o21ai_1_0 o21ai} {spare_c10_nand2_1_1 nand2}
}

# Hold delay of each mask wire into the receivers. The crossing clock may
# lead the core clock by 0.5 ns, so a path from a core register into the
# crossing domain needs that much delay at the fast corner, which the short
# mask wires alone do not give. Each port's mask passes a delay cell on its
# way to the gates; the register's own write and read-back paths do not.
set delay_cells {
  top0  spare_c13_dlygate4sd3_1_0
  top1  spare_c10_dlygate4sd3_1_0
  rowa0 spare_c06_dlygate4sd3_1_0
  rowa1 spare_c21_dlygate4sd3_1_0
  rowb0 spare_c23_dlygate4sd3_1_0
  rowb1 spare_c22_dlygate4sd3_1_0
}

# every instance's place and master, to show at the end that none changed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set touched {}
set used {}

proc use_cell {name} {
  global block used
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    check_fail "spare cell $name not found"
    return NULL
  }
  if {$name in $used} {
    check_fail "spare cell $name used twice"
  }
  lappend used $name
  $inst setDoNotTouch 0
  return $inst
}

proc net_named {name} {
  global block
  set net [$block findNet $name]
  if {$net == "NULL"} {
    check_fail "net $name not found"
  }
  return $net
}

proc new_net {name} {
  global block
  return [odb::dbNet_create $block $name]
}

# pin of an instance onto a net, releasing its tie or its old net
proc attach {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    check_fail "no pin $pin on [$inst getName]"
    return
  }
  set old [$iterm getNet]
  if {$old != "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    lappend touched [$old getName]
  }
  $net setDoNotTouch 0
  $iterm connect $net
  lappend touched [$net getName]
}

# A net of those that scripts/eco_nets.py found to carry a signal (the chip
# reset, the scan enable): the one with a load nearest to the register, and
# room for one more load under the fanout limit of 8.
proc net_near {inst names what} {
  lassign [$inst getLocation] x y
  set best ""
  foreach name $names {
    set net [net_named $name]
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]
    if {[llength $loads] >= 8} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best == "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
  }
  if {$best == ""} {
    check_fail "no $what net with room near [$inst getName]"
    return [net_named [lindex $names 0]]
  }
  return [lindex $best 1]
}

proc tie_high_of {inst} {
  global block
  regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster
  return [net_named ${cluster}_high_0]
}

global_route -start_incremental

# decode: write and read select of address 0x05
lassign $decode_cells upper_zero data_low data_five address_n write_select read_select
set upper_zero [use_cell $upper_zero]
set data_low [use_cell $data_low]
set data_five [use_cell $data_five]
set address_n [use_cell $address_n]
set write_select [use_cell $write_select]
set read_select [use_cell $read_select]
set upper_zero_net [new_net fe_mask_address_upper_zero]
set low_net [new_net fe_mask_address_low_n]
set five_low_net [new_net fe_mask_address_low_five]
set address_net [new_net fe_mask_address_n]
set write_net [new_net fe_mask_write]
set read_net [new_net fe_mask_read]
# bits 7:3 zero
attach $upper_zero A [net_named [dict get $eco_nets address_3]]
attach $upper_zero B [net_named [dict get $eco_nets address_high_n]]
attach $upper_zero Y $upper_zero_net
# bits 2:0 are 101
attach $data_low A [net_named [dict get $eco_nets address_0]]
attach $data_low B [net_named [dict get $eco_nets address_1_n]]
attach $data_low Y $low_net
attach $data_five A [net_named [dict get $eco_nets address_2_n]]
attach $data_five B $low_net
attach $data_five Y $five_low_net
attach $address_n A $upper_zero_net
attach $address_n B $five_low_net
attach $address_n Y $address_net
# strobes
attach $write_select A [net_named [dict get $eco_nets write_strobe_n]]
attach $write_select B $address_net
attach $write_select Y $write_net
attach $read_select A [net_named [dict get $eco_nets read_strobe_n]]
attach $read_select B $address_net
attach $read_select Y $read_net

# mask register bits
set mask_nets {}
foreach {bit port flop_name select_name read_back} $mask_bits {
  set bit_nets [dict get $eco_bits $bit]
  set flop [use_cell $flop_name]
  set select [use_cell $select_name]
  set mask [new_net fe_mask_$port]
  set next [new_net fe_mask_${port}_next]
  dict set mask_nets $port $mask
  attach $flop Q $mask
  attach $flop D $next
  attach $flop RESET_B [net_near $flop $eco_chip_reset "chip reset"]
  attach $select A0 $mask
  attach $select A1 [net_named [dict get $bit_nets data]]
  attach $select S $write_net
  attach $select X $next

  # read-back into the register file's response register, whose read value
  # at an unlisted address is 0
  lassign $read_back cell_name kind
  set cell [use_cell $cell_name]
  set response [$block findInst [dict get $bit_nets response]]
  set old_d [net_named [dict get $bit_nets response_d]]
  set new_d [new_net fe_mask_${port}_read]
  if {$kind == "a21o"} {
    attach $cell A1 $read_net
    attach $cell A2 $mask
    attach $cell B1 $old_d
    attach $cell X $new_d
  } else {
    attach $cell A0 $old_d
    attach $cell A1 $mask
    attach $cell S $read_net
    attach $cell X $new_d
  }
  attach $response D $new_d
}

# scan
# The mask registers join the chains, so that their state is loaded and
# unloaded like every register's and no unknown reaches the receivers in a
# capture cycle. Each cluster's registers go between two chained registers of
# the register tree nearest to it, so no lock-up latch is needed. Each takes
# its scan enable from the nearest net of the enable's tree with room, because
# the capture mode holds those nets to the fanout limit.
proc clock_root {net} {
  global roots
  set name [$net getName]
  if {![dict exists $roots $name]} {
    set root $name
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set root [clock_root [[[$iterm getInst] findITerm A] getNet]]
      }
    }
    dict set roots $name $root
  }
  return [dict get $roots $name]
}

set roots {}
set mask_flops [lmap {bit port flop select read_back} $mask_bits {set flop}]
set tree [clock_root [[[$block findInst [lindex $mask_flops 0]] findITerm CLK] getNet]]
set links {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* $name]} {
    continue
  }
  set scan_in [[$inst findITerm SCD] getNet]
  if {$scan_in == "NULL"} {
    continue
  }
  foreach iterm [$scan_in getITerms] {
    set previous [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match sg13g2_sdf* [[$previous getMaster] getName]]
        && [clock_root [[$inst findITerm CLK] getNet]] == $tree
        && [clock_root [[$previous findITerm CLK] getNet]] == $tree} {
      lappend links [list $previous $inst]
    }
  }
}
puts "chain links between registers of the register tree: [llength $links]"

set groups {}
foreach flop $mask_flops {
  regexp {^(spare_c[0-9]+)_} $flop -> cluster
  dict lappend groups $cluster $flop
}
set stitch [open $eco_dir/scan_stitch.txt w]
dict for {cluster flops} $groups {
  lassign [[$block findInst [lindex $flops 0]] getLocation] x y
  set best ""
  foreach link $links {
    lassign $link previous next
    lassign [$previous getLocation] previous_x previous_y
    lassign [$next getLocation] next_x next_y
    set distance [expr {abs($previous_x - $x) + abs($previous_y - $y) + abs($next_x - $x) + abs($next_y - $y)}]
    if {$best == "" || $distance < [lindex $best 0]} {
      set best [list $distance $previous $next]
    }
  }
  lassign $best distance previous next
  set links [lsearch -all -inline -not -exact $links [list $previous $next]]
  set scan_data [[$next findITerm SCD] getNet]
  foreach flop $flops {
    set inst [$block findInst $flop]
    attach $inst SCD $scan_data
    attach $inst SCE [net_near $inst $eco_scan_enable "scan enable"]
    set scan_data [[$inst findITerm Q] getNet]
  }
  attach $next SCD $scan_data
  puts $stitch "[$previous getName] [join $flops { }] [$next getName]"
  puts "scan: [join $flops {, }] between [$previous getName] and [$next getName]"
}
close $stitch
set file [open $eco_dir/stitched_flops.txt w]
puts $file [join $mask_flops "\n"]
close $file

# mask gates at the receivers
set accept_n [net_named [dict get $eco_nets capture_accept_n]]
foreach {port plain inverted} $gate_cells {
  set delay [use_cell [dict get $delay_cells $port]]
  set mask [new_net fe_mask_${port}_late]
  attach $delay A [dict get $mask_nets $port]
  attach $delay X $mask
  set loads [dict get $eco_port_loads $port]
  set plain_net ""
  if {$plain != {}} {
    lassign $plain name kind
    set cell [use_cell $name]
    set plain_net [new_net fe_mask_${port}_accept]
    switch $kind {
      nor2 {
        attach $cell A $accept_n
        attach $cell B $mask
        attach $cell Y $plain_net
      }
      a21oi {
        attach $cell A1 $accept_n
        attach $cell A2 [tie_high_of $cell]
        attach $cell B1 $mask
        attach $cell Y $plain_net
      }
      o21ai {
        attach $cell A1 $accept_n
        attach $cell A2 $mask
        attach $cell B1 [tie_high_of $cell]
        attach $cell Y $plain_net
      }
    }
    foreach pin [dict get $loads plain] {
      lassign [split $pin /] load_name load_pin
      attach [$block findInst $load_name] $load_pin $plain_net
    }
  } elseif {[dict get $loads plain] != {}} {
    check_fail "port $port has plain loads and no gate for them"
  }
  if {$inverted != {}} {
    lassign $inverted name kind
    set cell [use_cell $name]
    set inverted_net [new_net fe_mask_${port}_accept_n]
    switch $kind {
      inv {
        attach $cell A $plain_net
        attach $cell Y $inverted_net
      }
      nand2 {
        attach $cell A $plain_net
        attach $cell B [tie_high_of $cell]
        attach $cell Y $inverted_net
      }
      a21o {
        attach $cell A1 $accept_n
        attach $cell A2 [tie_high_of $cell]
        attach $cell B1 $mask
        attach $cell X $inverted_net
      }
    }
    foreach pin [dict get $loads inverted] {
      lassign [split $pin /] load_name load_pin
      attach [$block findInst $load_name] $load_pin $inverted_net
    }
  } elseif {[dict get $loads inverted] != {}} {
    check_fail "port $port has inverted loads and no gate for them"
  }
}

# the used cells keep their places, and they and the tie nets are held again
foreach name $used {
  [$block findInst $name] setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[regexp {^spare_c[0-9]+_(high|low)_[0-9]+$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set file [open $eco_dir/used_spares.txt w]
puts $file [join [lsort $used] "\n"]
close $file
puts "spare cells used: [llength $used]"

# new wires for every net whose pins changed
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {$net != "NULL" && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets rerouted: [llength $touched]"
global_route -end_incremental

# detailed route in the signal layers
lassign [split $route_layers -] bottom_layer top_layer
detailed_route -output_drc $eco_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set antennas [check_antennas -report_file $eco_dir/antenna.rpt]
if {$antennas > 0} {
  check_fail "$antennas antenna violations after the ECO's routing, see $eco_dir/antenna.rpt"
}
detailed_route -check_only -output_drc $eco_dir/final_drc.rpt -verbose 1
set violations [regexp -all -line {^violation type} [read [set file [open $eco_dir/final_drc.rpt]]]]
close $file
if {$violations > 0} {
  check_fail "$violations router violations after the ECO, see $eco_dir/final_drc.rpt"
}

# no cell added, removed, moved, turned or sized
set after 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  incr after
  if {![dict exists $before $name]} {
    check_fail "cell added: $name"
  } elseif {[dict get $before $name] != [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    check_fail "cell changed: $name"
  }
}
if {$after != [dict size $before]} {
  check_fail "cells before [dict size $before], after $after"
}
puts "cells unchanged: $after"

write_db $eco_dir/8_fe_mask.odb
write_def $eco_dir/8_fe_mask.def
set layout_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {COVER PAD_SPACER} || [string match sg13g2_fill_* [$master getName]]} {
    lappend layout_only [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $layout_only] $eco_dir/8_fe_mask.v
check_end
