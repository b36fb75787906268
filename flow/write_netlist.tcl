read_db $::env(FLOW_BUILD)/$::env(STAGE).odb

# bond pads and pad ring fill have no logic
set layout_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {COVER PAD_SPACER}} {
    lappend layout_only [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $layout_only] $::env(STAGE_NETLIST)
