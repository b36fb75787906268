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
  output logic ring_reset_n,
  output logic link_reset_n
);

  logic ring_reset_sync_n;
  logic link_reset_in_n;
  logic link_reset_sync_n;
  logic bist_gate_enable;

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
  // The gate is also open while the chip reset is asserted. The engine's
  // registers then see a clock edge in reset even when the reset starts low
  // and never falls, as after power-up.
  assign bist_gate_enable = bist_clock_enable | ~chip_rst_n;

  clock_gate u_bist_gate (
    .clk         (clk_core),
    .enable      (bist_gate_enable),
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
  // The bypasses are kit mux cells, so that case analysis on test_mode cuts
  // the reset pins off the reset trees. A synthesized mux kept a consensus
  // term that left rst_n timed into every asynchronous reset in functional mode.
  reset_mux u_chip_reset_mux (
    .rst0_n (chip_reset_n),
    .rst1_n (rst_n),
    .select (test_mode),
    .rst_n  (chip_rst_n)
  );

  reset_mux u_core_reset_mux (
    .rst0_n (core_reset_n),
    .rst1_n (rst_n),
    .select (test_mode),
    .rst_n  (core_rst_n)
  );

  reset_mux u_ring_reset_mux (
    .rst0_n (ring_reset_sync_n),
    .rst1_n (ring_rst_n),
    .select (test_mode),
    .rst_n  (ring_reset_n)
  );

  // ring side of the core handshake
  // Asserted at once by the chip reset as well as by the ring reset, so that a
  // chip reset pulse shorter than a ring cycle still cuts the ring's half of a
  // handshake. Both inputs come from the muxed resets, which are pins in test
  // mode, so no scan flop can reach these reset pins while shifting.
  assign link_reset_in_n = chip_rst_n & ring_reset_n;

  reset_sync u_link_reset_sync (
    .clk       (ring_clock),
    .rst_in_n  (link_reset_in_n),
    .rst_out_n (link_reset_sync_n)
  );

  reset_mux u_link_reset_mux (
    .rst0_n (link_reset_sync_n),
    .rst1_n (link_reset_in_n),
    .select (test_mode),
    .rst_n  (link_reset_n)
  );

endmodule
