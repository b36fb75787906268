proc output_net {cell} {
  return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
}

# clock pins below a net, through the tree's buffers
proc tree_sinks {net} {
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
      lappend sinks {*}[tree_sinks [output_net $cell]]
    } elseif {[get_property $pin is_register_clock]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
