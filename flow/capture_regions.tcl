# capture registers at their bank's pins
# Each bank's read data has under 1.5 ns left after the macro's access time,
# so its capture registers are held to the half channel in front of its pin
# edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set capture_depth [expr {round($bank_channel / 2.0 * $dbu)}]

for {set bank 0} {$bank < 8} {incr bank} {
  set macro [$block findInst "u_core/u_bank$bank/u_macro"]
  set box [$macro getBBox]
  if {[$macro getOrient] == "R0"} {
    set y0 [expr {[$box yMin] - $capture_depth}]
    set y1 [$box yMin]
  } else {
    set y0 [$box yMax]
    set y1 [expr {[$box yMax] + $capture_depth}]
  }
  set region [odb::dbRegion_create $block "bank${bank}_capture"]
  odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
  set group [odb::dbGroup_create $region "bank${bank}_capture"]

  set members 0
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_core/u_datapath/u_read_crossbar/capture\[(\d+)\]} $name -> bit] && $bit / 32 == $bank} {
      $group addInst $inst
      incr members
    }
  }
  puts "capture region of bank $bank: $members cells"
}
