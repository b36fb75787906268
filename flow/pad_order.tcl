# pad order on each side, west to east and south to north
# Ports are named by bit, supply pads by instance. Core supply pairs sit at the
# middle of every side and at the west quarter of the north and south sides,
# nearest the keep-out, and each side has one I/O pair.
set pad_order(north) {
  fe_top0_data[0] fe_top0_data[1] fe_top0_data[2]
  u_vdd_north_quarter u_vss_north_quarter
  fe_top0_data[3] fe_top0_data[4] fe_top0_data[5]
  u_vdd_north_mid u_vss_north_mid
  fe_top1_data[0] fe_top1_data[1] fe_top1_data[2]
  u_iovdd_north u_iovss_north
  fe_top1_data[3] fe_top1_data[4] fe_top1_data[5]
}
set pad_order(south) {
  mon_vdd mon_out mon_vss
  fe_rowa0_data[0]
  u_vdd_south_quarter u_vss_south_quarter
  fe_rowa0_data[1] fe_rowa0_data[2] fe_rowa0_data[3]
  u_vdd_south_mid u_vss_south_mid
  fe_rowa0_data[4] fe_rowa0_data[5] fe_rowa1_data[0] fe_rowa1_data[1]
  u_iovdd_south u_iovss_south
  fe_rowa1_data[2] fe_rowa1_data[3] fe_rowa1_data[4] fe_rowa1_data[5]
}
set pad_order(west) {
  u_iovss_west u_iovdd_west
  test_mode scan_en ring_rst_n ring_clk ring_in ring_out rst_n
  fe_rowb0_data[0] fe_rowb0_data[1]
  u_vdd_west_mid u_vss_west_mid
  fe_rowb0_data[2] fe_rowb0_data[3] fe_rowb0_data[4] fe_rowb0_data[5]
  fe_rowb1_data[0] fe_rowb1_data[1] fe_rowb1_data[2] fe_rowb1_data[3] fe_rowb1_data[4] fe_rowb1_data[5]
}
set pad_order(east) {
  stub_data[0] stub_data[1] stub_data[2] stub_data[3] stub_data[4] stub_data[5] stub_data[6]
  u_vdd_east_mid u_vss_east_mid
  clk_core clk_xing
  stub_data[7] stub_data[8] stub_data[9]
  u_iovdd_east u_iovss_east
}
