source [file join [file dirname [info script]] handoff_views.tcl]

# one corner a session
# With several corners loaded, the fast model would take the slow corner's
# clock-to-output and hide hold misses of the design that reads it.
set corner $::env(CORNER)
read_layouts
read_libraries $corner
read_verilog $design_netlist
link_design maesteg

# functional constraints without the board's drivers
# The model writer counts an input's driving cell into every arc from that
# input, so the hand-off SDC is read without its set_driving_cell lines.
set source [open $handoff_dir/maesteg_func.sdc]
file mkdir $handoff_dir/logs
set model_sdc $handoff_dir/logs/model_$corner.sdc
set target [open $model_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $model_sdc

read_spef $handoff_dir/maesteg_$corner.spef
report_parasitic_annotation

set model $handoff_dir/maesteg_$corner.lib
write_timing_model -library_name maesteg_$corner -cell_name maesteg $model
require_output $model
