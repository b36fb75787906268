source [file join [file dirname [info script]] handoff_views.tcl]
source $flow_dir/stage_settings.tcl

read_layouts
read_def $design_def

# extraction
# The flow's rules hold one model, the nominal one, so the wires are
# extracted once and the corners differ only in their capacitance unit.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rc_rules
set nominal $handoff_dir/maesteg_nominal.spef
write_spef $nominal
require_output $nominal

# one file a corner
foreach {name scale} $corner_capacitance {
  set spef $handoff_dir/maesteg_$name.spef
  set source [open $nominal]
  set target [open $spef w]
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> unit prefix]} {
      puts $target "*C_UNIT [format %g [expr {$unit * $scale}]] $prefix"
      break
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
  require_output $spef
}
file delete $nominal
