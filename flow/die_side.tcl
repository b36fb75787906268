source [file join [file dirname [info script]] settings.tcl]
puts [format %.2f $die_side]
