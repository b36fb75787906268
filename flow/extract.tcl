source [file join [file dirname [info script]] read_design.tcl]

# Wires of a routed stage, extracted as sign-off extracts them: the kit's
# OpenRCX rules at their nominal corner, cut resistances from the technology
# LEF, then one SPEF a corner with the capacitance scaled. The router's own
# extraction puts the worst paths a few tenths of a nanosecond away from
# sign-off's.
set def_file $::env(EXTRACT_DEF)
set out_dir $::env(EXTRACT_OUT)
file mkdir $out_dir

read_lef $tech_lef
read_lef $cell_lef
read_lef $io_lef
read_lef $bondpad_lef
foreach macro $sram_masters {
  read_lef $pdk_dir/sg13g2_sram/lef/$macro.lef
}
read_lef $root_dir/views/tdmon.lef
read_def $def_file

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $signoff_rc_rules
write_spef $out_dir/nominal.spef

# corner files
# The netlist is flat, so a slash belongs to a name, and the divider is
# changed to keep the reader from taking it for a level of hierarchy.
set file [open $out_dir/nominal.spef]
set text [read $file]
close $file
if {![regsub -line {^\*DIVIDER /$} $text {*DIVIDER |} text]} {
  puts "Error: no DIVIDER line in $out_dir/nominal.spef"
  exit 1
}
foreach {name scale} $corner_cap_scale {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
    puts "Error: no C_UNIT line in $out_dir/nominal.spef"
    exit 1
  }
  set file [open $out_dir/$name.spef.tmp w]
  puts -nonewline $file $scaled
  close $file
  file rename -force $out_dir/$name.spef.tmp $out_dir/$name.spef
}
puts "extracted $def_file for [join [dict keys $corner_cap_scale] {, }]"
