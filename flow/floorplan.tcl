source [file join [file dirname [info script]] read_design.tcl]

read_views
read_verilog $netlist
link_design maesteg
read_sdc $sdc_file
source $platform_dir/setRC.tcl
source $flow_dir/revision.tcl
keep_revision_cells

# outline
set core_far [expr {$core_offset + $core_side}]
initialize_floorplan -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_offset $core_offset $core_far $core_far] -site $site
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
source $flow_dir/supplies.tcl
save_stage 1_1_outline

source $flow_dir/pads.tcl
save_stage 1_2_pads

source $flow_dir/macros.tcl
save_stage 1_3_macros

source $flow_dir/pdn.tcl
save_stage 1_4_pdn

source $flow_dir/scan_swap.tcl
source $flow_dir/capture_regions.tcl
source $flow_dir/spares.tcl
save_stage 1_floorplan
