# checks that stop the flow; each failure is counted and the run ends non-zero
set check_failures {}

proc check_fail {message} {
  global check_failures
  lappend check_failures $message
  puts "CHECK FAIL: $message"
}

# constraints that match nothing
# Reading the constraints again with strict queries counts every query that
# finds no object, so a misspelt name stops the flow instead of a warning.
proc check_constraints {sdc_file} {
  set ::strict_misses {}
  foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query ::strict_$query
    proc ::$query {args} [format {
      set found [::strict_%1$s {*}$args]
      if {[llength $found] == 0} {
        lappend ::strict_misses "%1$s $args"
      }
      return $found
    } $query]
  }
  set failed [catch {read_sdc $sdc_file} message]
  foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$query {}
    rename ::strict_$query ::$query
  }
  if {$failed} {
    check_fail "constraints do not read: $message"
  }
  foreach miss $::strict_misses {
    check_fail "constraint matches nothing: $miss"
  }
}

# endpoints without a check
# The monitor's pads are analog and carry no timing, so their ports are left out.
proc check_endpoints {report} {
  set block [ord::get_db_block]
  set analog {}
  foreach bterm [$block getBTerms] {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] == "sg13g2_IOPadAnalog"} {
        lappend analog [$bterm getName]
      }
    }
  }
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set kind ""
  foreach line $lines {
    if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb what]} {
      set kind $what
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $name ni $analog} {
      check_fail "$kind: $name"
    }
  }
}

# macros inside the core, fixed, on the grid and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      check_fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      check_fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      check_fail "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        check_fail "macro $name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# every supply pin on its net, and every supply net joined up
# Before legal placement the cells are off the rails, so only the grid itself is checked then.
proc check_supplies {report_dir {stage placed}} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] == "NULL"} {
        check_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
  foreach net {VDD VSS} {
    set options [expr {$stage == "placed" ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net -error_file $report_dir/grid_$net.rpt {*}$options} message]} {
      check_fail "supply net $net is not connected: $message"
    }
  }
}

proc check_end {} {
  global check_failures
  if {[llength $check_failures] > 0} {
    puts "CHECKS FAILED: [llength $check_failures]"
    exit 1
  }
  puts "CHECKS PASSED"
}
