set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
source $flow_dir/settings.tcl
set_thread_count $threads

set handoff_dir $::env(HANDOFF_DIR)
set design_def $handoff_dir/maesteg.def
set design_netlist $handoff_dir/maesteg.v

# libraries of each corner: cells, pads, SRAMs, monitor
# The kit has its fast SRAM views at -55 C only, so they stand in at -40 C.
set corner_libraries {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C slow_1p08V_125C}
  typ_1p20V_25C {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C typ_1p20V_25C}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}

# sign-off's extraction rules, capacitance scales and cell Liberty
source $flow_dir/stage_settings.tcl

# capacitance of each corner against the nominal extraction
# The kit's extraction rules hold one model, the nominal one. Sign-off times
# the slow corner at 1.12 times its capacitance and the fast corner at 0.88,
# as the ECO stage does; the typical corner takes it as extracted.
set corner_capacitance [list slow_1p08V_125C [dict get $corner_cap_scale slow] typ_1p20V_25C 1.0 \
  fast_1p32V_m40C [dict get $corner_cap_scale fast]]

# The cells' Liberty is the flow platform's copy, which sign-off reads.
proc read_libraries {name} {
  global corner_libraries pdk_dir root_dir sram_masters signoff_cell_lib_dir
  lassign [dict get $corner_libraries $name] cells pads srams monitor
  read_liberty $signoff_cell_lib_dir/sg13g2_stdcell_$cells.lib
  read_liberty $pdk_dir/sg13g2_io/lib/sg13g2_io_$pads.lib
  foreach macro $sram_masters {
    read_liberty $pdk_dir/sg13g2_sram/lib/${macro}_$srams.lib
  }
  read_liberty $root_dir/views/tdmon_$monitor.lib
}

proc read_layouts {} {
  global tech_lef cell_lef io_lef bondpad_lef sram_masters pdk_dir root_dir
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $io_lef
  read_lef $bondpad_lef
  foreach macro $sram_masters {
    read_lef $pdk_dir/sg13g2_sram/lef/$macro.lef
  }
  read_lef $root_dir/views/tdmon.lef
}

proc require_output {path} {
  if {![file exists $path] || [file size $path] == 0} {
    puts "ERROR: $path is missing or empty"
    exit 1
  }
  puts "written $path ([file size $path] bytes)"
}
