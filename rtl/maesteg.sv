module maesteg (
  input  wire       clk_core,
  input  wire       clk_xing,
  input  wire       ring_clk,
  input  wire       rst_n,
  input  wire       ring_rst_n,
  input  wire       scan_en,
  input  wire       test_mode,
  input  wire       ring_in,
  input  wire [5:0] fe_top0_data,
  input  wire [5:0] fe_top1_data,
  input  wire [5:0] fe_rowa0_data,
  input  wire [5:0] fe_rowa1_data,
  input  wire [5:0] fe_rowb0_data,
  input  wire [5:0] fe_rowb1_data,
  output wire [9:0] stub_data,
  output wire       ring_out,
  inout  wire       mon_vdd,
  inout  wire       mon_out,
  inout  wire       mon_vss
);

  // core side of the pads
  wire       clk_core_core;
  wire       clk_xing_core;
  wire       ring_clk_core;
  wire       rst_n_core;
  wire       ring_rst_n_core;
  wire       scan_en_core;
  wire       test_mode_core;
  wire       ring_in_core;
  wire [5:0] fe_top0_data_core;
  wire [5:0] fe_top1_data_core;
  wire [5:0] fe_rowa0_data_core;
  wire [5:0] fe_rowa1_data_core;
  wire [5:0] fe_rowb0_data_core;
  wire [5:0] fe_rowb1_data_core;
  wire [9:0] stub_data_core;
  wire       ring_out_core;
  wire       mon_vdd_core;
  wire       mon_out_core;
  wire       mon_vss_core;

  // input pads
  sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(clk_core_core));
  sg13g2_IOPadIn u_pad_clk_xing (.pad(clk_xing), .p2c(clk_xing_core));
  sg13g2_IOPadIn u_pad_ring_clk (.pad(ring_clk), .p2c(ring_clk_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_ring_rst_n (.pad(ring_rst_n), .p2c(ring_rst_n_core));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_ring_in (.pad(ring_in), .p2c(ring_in_core));

  for (genvar i = 0; i < 6; i++) begin : g_fe_top0
    sg13g2_IOPadIn u_pad (.pad(fe_top0_data[i]), .p2c(fe_top0_data_core[i]));
  end

  for (genvar i = 0; i < 6; i++) begin : g_fe_top1
    sg13g2_IOPadIn u_pad (.pad(fe_top1_data[i]), .p2c(fe_top1_data_core[i]));
  end

  for (genvar i = 0; i < 6; i++) begin : g_fe_rowa0
    sg13g2_IOPadIn u_pad (.pad(fe_rowa0_data[i]), .p2c(fe_rowa0_data_core[i]));
  end

  for (genvar i = 0; i < 6; i++) begin : g_fe_rowa1
    sg13g2_IOPadIn u_pad (.pad(fe_rowa1_data[i]), .p2c(fe_rowa1_data_core[i]));
  end

  for (genvar i = 0; i < 6; i++) begin : g_fe_rowb0
    sg13g2_IOPadIn u_pad (.pad(fe_rowb0_data[i]), .p2c(fe_rowb0_data_core[i]));
  end

  for (genvar i = 0; i < 6; i++) begin : g_fe_rowb1
    sg13g2_IOPadIn u_pad (.pad(fe_rowb1_data[i]), .p2c(fe_rowb1_data_core[i]));
  end

  // output pads
  // a 4 mA pad needs 9.9 ns into the 10 pF board load at the slow corner, so the stubs take 16 mA pads
  for (genvar i = 0; i < 10; i++) begin : g_stub
    sg13g2_IOPadOut16mA u_pad (.pad(stub_data[i]), .c2p(stub_data_core[i]));
  end

  sg13g2_IOPadOut4mA u_pad_ring_out (.pad(ring_out), .c2p(ring_out_core));

  // monitor pads
  sg13g2_IOPadAnalog u_pad_mon_vdd (.pad(mon_vdd), .padres(mon_vdd_core));
  sg13g2_IOPadAnalog u_pad_mon_out (.pad(mon_out), .padres(mon_out_core));
  sg13g2_IOPadAnalog u_pad_mon_vss (.pad(mon_vss), .padres(mon_vss_core));

  // supply pads
  // nothing reads them, so they are kept by attribute; the layout connects their supply pins
  (* keep *) sg13g2_IOPadVdd u_vdd_north_quarter ();
  (* keep *) sg13g2_IOPadVdd u_vdd_north_mid ();
  (* keep *) sg13g2_IOPadVdd u_vdd_south_quarter ();
  (* keep *) sg13g2_IOPadVdd u_vdd_south_mid ();
  (* keep *) sg13g2_IOPadVdd u_vdd_west_mid ();
  (* keep *) sg13g2_IOPadVdd u_vdd_east_mid ();

  (* keep *) sg13g2_IOPadVss u_vss_north_quarter ();
  (* keep *) sg13g2_IOPadVss u_vss_north_mid ();
  (* keep *) sg13g2_IOPadVss u_vss_south_quarter ();
  (* keep *) sg13g2_IOPadVss u_vss_south_mid ();
  (* keep *) sg13g2_IOPadVss u_vss_west_mid ();
  (* keep *) sg13g2_IOPadVss u_vss_east_mid ();

  (* keep *) sg13g2_IOPadIOVdd u_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_east ();

  (* keep *) sg13g2_IOPadIOVss u_iovss_north ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_south ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_west ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_east ();

  maesteg_core u_core (
    .clk_core      (clk_core_core),
    .clk_xing      (clk_xing_core),
    .ring_clk      (ring_clk_core),
    .rst_n         (rst_n_core),
    .ring_rst_n    (ring_rst_n_core),
    .scan_en       (scan_en_core),
    .test_mode     (test_mode_core),
    .ring_in       (ring_in_core),
    .fe_top0_data  (fe_top0_data_core),
    .fe_top1_data  (fe_top1_data_core),
    .fe_rowa0_data (fe_rowa0_data_core),
    .fe_rowa1_data (fe_rowa1_data_core),
    .fe_rowb0_data (fe_rowb0_data_core),
    .fe_rowb1_data (fe_rowb1_data_core),
    .stub_data     (stub_data_core),
    .ring_out      (ring_out_core)
  );

  tdmon u_tdmon (
    .mon_vdd (mon_vdd_core),
    .mon_out (mon_out_core),
    .mon_vss (mon_vss_core)
  );

endmodule
