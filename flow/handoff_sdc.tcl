source [file join [file dirname [info script]] handoff_views.tcl]
source $flow_dir/checks.tcl

set mode $::env(MODE)
read_layouts
read_libraries slow_1p08V_125C
read_verilog $design_netlist
link_design maesteg

# the routed design has its clock trees
check_constraints $root_dir/constraints/maesteg_$mode.sdc
set_propagated_clock [all_clocks]
set sdc $handoff_dir/maesteg_$mode.sdc
write_sdc -digits 4 $sdc

# The writer names the slow pad library in the analog pads' derates, which
# then match nothing at the other corners, so the library becomes a wildcard.
set file [open $sdc]
set text [read $file]
close $file
regsub -all {get_lib_cells \{[^/ ]+/} $text "get_lib_cells \{*/" text
set file [open $sdc w]
puts -nonewline $file $text
close $file
require_output $sdc
check_end
