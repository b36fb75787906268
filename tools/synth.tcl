# gatesyn tools/synth.tcl OUT_DIR SDC FILES..
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set root [file dirname [file dirname [file normalize [info script]]]]
set views $root/views
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]
file mkdir $out_dir
set_thread_count $threads

# libraries, macros last since the first file sets the units
read_liberty -dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_sighold sg13g2_dfrbp_2 tdmon} \
  $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# pad library without the analog arc, made by tools/strip_analog_arcs.py
read_liberty $out_dir/sg13g2_io_slow.lib
read_liberty $views/tdmon_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# wires from the technology, not the library's wire load
read_lef -tech $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef $pdk/sg13g2_io/lef/sg13g2_io.lef $views/tdmon.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_lef $pdk/sg13g2_sram/lef/$macro.lef
}

# registers keep their names and polarity for the rtl and equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator /
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

read_rtl -top maesteg -blackbox tdmon {*}$rtl_files

# synchronizers stay modules of their own, so that scan insertion can find their first stages
set settings [open $root/flow/settings.tcl]
regexp {set sync_modules \{([^\}]*)\}} [read $settings] -> sync_modules
close $settings
foreach file $rtl_files {
  set source [open $file]
  set text [read $source]
  close $source
  foreach module $sync_modules {
    if {[regexp "module\\s+$module\\M" $text]} {
      set_keep_hierarchy $module
    }
  }
}

# the revision cells stay as drawn, so that their ties and buffers reach the layout
set_dont_touch [get_cells -hierarchical g_revision*]

read_sdc $sdc_file

synthesize -effort medium -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt
write_netlist $out_dir/maesteg.v
