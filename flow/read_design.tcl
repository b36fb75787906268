set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
source $flow_dir/settings.tcl
source $flow_dir/stage_settings.tcl
set_thread_count $threads

set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$root_dir/build/flow"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$root_dir/build/synth/maesteg.v"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "$root_dir/constraints/maesteg_func.sdc"}]
file mkdir $build_dir

proc read_views {} {
  global tech_lef cell_lef io_lef bondpad_lef sram_masters pdk_dir root_dir corner io_corner
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $io_lef
  read_lef $bondpad_lef
  foreach macro $sram_masters {
    read_lef $pdk_dir/sg13g2_sram/lef/$macro.lef
  }
  read_lef $root_dir/views/tdmon.lef
  read_liberty $pdk_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
  read_liberty $pdk_dir/sg13g2_io/lib/sg13g2_io_$io_corner.lib
  foreach macro $sram_masters {
    read_liberty $pdk_dir/sg13g2_sram/lib/${macro}_$corner.lib
  }
  read_liberty $root_dir/views/tdmon_$corner.lib
}

# slow and fast corners, for the stages from the clock tree on
set corner_names {slow fast}
set corner_suffix {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}

# cell Liberty of the multi-corner stages, replaced by the ECO stage
set cell_lib_dir $pdk_dir/sg13g2_stdcell/lib

proc read_views_corners {} {
  global tech_lef cell_lef io_lef bondpad_lef sram_masters pdk_dir root_dir corner_names corner_suffix cell_lib_dir
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $io_lef
  read_lef $bondpad_lef
  foreach macro $sram_masters {
    read_lef $pdk_dir/sg13g2_sram/lef/$macro.lef
  }
  read_lef $root_dir/views/tdmon.lef
  define_corners {*}$corner_names
  foreach name $corner_names {
    lassign [dict get $corner_suffix $name] cells pads srams monitor
    read_liberty -corner $name $cell_lib_dir/sg13g2_stdcell_$cells.lib
    read_liberty -corner $name $pdk_dir/sg13g2_io/lib/sg13g2_io_$pads.lib
    foreach macro $sram_masters {
      read_liberty -corner $name $pdk_dir/sg13g2_sram/lib/${macro}_$srams.lib
    }
    read_liberty -corner $name $root_dir/views/tdmon_$monitor.lib
  }
}

# one corner of a routed stage as sign-off times it: its cell Liberty and
# the wires that flow/extract.tcl wrote for that corner
proc load_signoff_corner {name corner_name spef_file} {
  global tech_lef cell_lef io_lef bondpad_lef sram_masters pdk_dir root_dir corner_suffix signoff_cell_lib_dir
  global build_dir sdc_file
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $io_lef
  read_lef $bondpad_lef
  foreach macro $sram_masters {
    read_lef $pdk_dir/sg13g2_sram/lef/$macro.lef
  }
  read_lef $root_dir/views/tdmon.lef
  lassign [dict get $corner_suffix $corner_name] cells pads srams monitor
  read_liberty $signoff_cell_lib_dir/sg13g2_stdcell_$cells.lib
  read_liberty $pdk_dir/sg13g2_io/lib/sg13g2_io_$pads.lib
  foreach macro $sram_masters {
    read_liberty $pdk_dir/sg13g2_sram/lib/${macro}_$srams.lib
  }
  read_liberty $root_dir/views/tdmon_$monitor.lib
  read_db $build_dir/$name.odb
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  read_spef $spef_file
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  puts "stage $name saved"
}

proc load_stage {name {corners single}} {
  global build_dir sdc_file platform_dir
  if {$corners == "both"} {
    read_views_corners
  } else {
    read_views
  }
  read_db $build_dir/$name.odb
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
}

# hold at the macros' inputs, kept by the repairs that follow
proc hold_margin_at_macros {} {
  global macro_hold_margin hold_margin hold_uncertainty
  set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
  set clock_pins [get_pins -of_objects $macros -filter "direction==input && is_clock"]
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $macro_hold_margin - $hold_margin}] $clock_pins
}
