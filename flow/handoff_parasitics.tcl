source [file join [file dirname [info script]] handoff_views.tcl]

read_layouts
read_def $design_def

# extraction as sign-off extracts: the kit's OpenRCX rules at their nominal
# corner, then one file a corner with the capacitance unit scaled
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $signoff_rc_rules
set nominal $handoff_dir/maesteg_nominal.spef
write_spef $nominal
require_output $nominal

# The netlist is flat, so a slash belongs to a name, and the divider is
# changed to keep a reader from taking it for a level of hierarchy.
set stream [open $nominal]
set text [read $stream]
close $stream
if {![regsub -line {^\*DIVIDER /$} $text {*DIVIDER |} text]} {
  puts "ERROR: no DIVIDER line in $nominal"
  exit 1
}
foreach {name scale} $corner_capacitance {
  set spef $handoff_dir/maesteg_$name.spef
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [format %g $scale] PF" scaled]} {
    puts "ERROR: no C_UNIT line in $nominal"
    exit 1
  }
  set stream [open $spef w]
  puts -nonewline $stream $scaled
  close $stream
  require_output $spef
}
file delete $nominal
