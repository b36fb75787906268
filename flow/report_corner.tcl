source [file join [file dirname [info script]] read_design.tcl]

# one mode at one corner on the ECO's wires, as sign-off times it
set mode $::env(MODE)
set corner_name $::env(CORNER)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_eco"}]
set sdc_file $root_dir/constraints/maesteg_$mode.sdc
load_signoff_corner $stage $corner_name $build_dir/eco_wires/$corner_name.spef

set summary [open $build_dir/eco_timing_${mode}_$corner_name.txt w]
puts $summary "mode $mode corner $corner_name"
foreach {kind delay} {setup max hold min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 5 -sort_by_slack] {
    puts $summary [format "%s %.4f %s" $kind [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
# the scan enable tree, which only the capture mode times
if {$mode == "capture"} {
  foreach {kind delay} {setup max hold min} {
    set path [find_timing_paths -path_delay $delay -from [get_ports scan_en]]
    puts $summary [format "scan_en_%s %.4f %s" $kind [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
# The SRAM inputs must keep the hold margin that their Liberty lacks, which
# the repairs held as hold uncertainty at the macros' clock pins.
if {$corner_name == "fast"} {
  set worst_pin ""
  set worst_slack 1e30
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction==input && !is_clock"] {
    set slack [get_property $pin slack_min]
    if {$slack != "" && $slack < $worst_slack} {
      set worst_slack $slack
      set worst_pin [get_full_name $pin]
    }
  }
  puts $summary [format "macro_input_hold %.4f %s" $worst_slack $worst_pin]
  if {$worst_slack < $macro_hold_margin} {
    close $summary
    puts [format "Error: hold at %s is %.3f ns, under the SRAM margin of %.3f ns" $worst_pin $worst_slack $macro_hold_margin]
    exit 1
  }
}
close $summary
puts [read [set file [open $build_dir/eco_timing_${mode}_$corner_name.txt]]]
close $file
