# openroad -exit flow/picture.tcl, with DEF and IMAGE in the environment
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

save_image -width 512 -display_option {{Heat Maps/Placement Density} true} $::env(IMAGE)
