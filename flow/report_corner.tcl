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
close $summary
puts [read [set file [open $build_dir/eco_timing_${mode}_$corner_name.txt]]]
close $file
