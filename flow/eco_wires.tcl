# The router's own extraction differs from sign-off's, so the current
# database is written out and extracted by flow/extract.tcl in the
# extraction tool that EXTRACTION names.
proc time_wires {} {
  global build_dir flow_dir corner_names
  set ::env(EXTRACT_DEF) $build_dir/eco_wires.def
  set ::env(EXTRACT_OUT) $build_dir/eco_wires
  write_def $::env(EXTRACT_DEF)
  if {[catch {exec {*}$::env(EXTRACTION) $flow_dir/extract.tcl > $build_dir/eco_wires.log 2>@1} message]} {
    check_fail "extraction failed, see $build_dir/eco_wires.log"
    return
  }
  foreach name $corner_names {
    read_spef -corner $name $build_dir/eco_wires/$name.spef
  }
}
