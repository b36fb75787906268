# scan twins of the library's flip-flops
array set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set db [ord::get_db]
set block [ord::get_db_block]

# the core side of a port's input pad
proc pad_net {block port} {
  set bterm [$block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set pad [$iterm getInst]
    if {[string match "PAD*" [[$pad getMaster] getType]]} {
      return [[$pad findITerm p2c] getNet]
    }
  }
  error "port $port has no input pad"
}

# First stages of synchronizers stay plain flops. They are found as the
# stage1 registers inside every instance of the synchronizer modules, which
# synthesis keeps as modules of their own.
set sync_instances {}
set netlist_file [open $netlist]
while {[gets $netlist_file line] >= 0} {
  foreach module $sync_modules {
    if {[regexp "^\\s*$module\\s+(\\S+)\\s*\\(" $line -> instance]} {
      lappend sync_instances [string map {\\ ""} $instance]
    }
  }
}
close $netlist_file
puts "scan: [llength $sync_instances] synchronizer instances"

proc is_first_stage {name sync_instances} {
  set plain [string map {\\ ""} $name]
  foreach instance $sync_instances {
    if {[string match "$instance/stage1*" $plain]} {
      return 1
    }
  }
  return 0
}

set scan_enable [pad_net $block scan_en]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists scan_twin($master_name)]} {
    continue
  }
  if {[is_first_stage [$inst getName] $sync_instances]} {
    lappend kept [$inst getName]
    continue
  }
  # the twin has two more pins, so the flop is made anew under its own name
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster $scan_twin($master_name)] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped, [llength $kept] synchronizer first stages kept"
foreach name $kept {
  puts "scan: kept $name"
}

global_connect
