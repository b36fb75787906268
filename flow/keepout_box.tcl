source [file join [file dirname [info script]] settings.tcl]

# the monitor's keep-out at the southwest core corner, in um
puts [format "%.2f,%.2f,%.2f,%.2f" $core_offset $core_offset \
  [expr {$core_offset + $keepout_side}] [expr {$core_offset + $keepout_side}]]
