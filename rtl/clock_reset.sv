module clock_reset (
  input  logic clk_core,
  input  logic clk_xing,
  input  logic ring_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic chip_reset_n,
  input  logic core_reset_n,
  input  logic bist_clock_enable,
  output logic xing_clock,
  output logic ring_clock,
  output logic bist_clock,
  output logic chip_rst_n,
  output logic core_rst_n,
  output logic ring_reset_n
);

  logic ring_reset_sync_n;

  // test clocks
  clock_mux u_xing_mux (
    .clk0   (clk_xing),
    .clk1   (clk_core),
    .select (test_mode),
    .clk    (xing_clock)
  );

  clock_mux u_ring_mux (
    .clk0   (ring_clk),
    .clk1   (clk_core),
    .select (test_mode),
    .clk    (ring_clock)
  );

  // memory test engine runs only while a test is on
  clock_gate u_bist_gate (
    .clk         (clk_core),
    .enable      (bist_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (bist_clock)
  );

  // ring reset
  reset_sync u_ring_reset_sync (
    .clk       (ring_clock),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_reset_sync_n)
  );

  // test mode takes every reset from its pin
  assign chip_rst_n = test_mode ? rst_n : chip_reset_n;
  assign core_rst_n = test_mode ? rst_n : core_reset_n;
  assign ring_reset_n = test_mode ? ring_rst_n : ring_reset_sync_n;

endmodule
