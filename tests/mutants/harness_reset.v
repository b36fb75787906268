// clocks and reset for the two copies
// One step of the global clock is half a period of clk_core. clk_xing rises
// with every third rise of clk_core, the first one included, and ring_clk may
// move in any step, on a core edge or between two. The copies start in one
// common state taken at a crossing edge that sampled rst_n low, so the reset
// registers of slot_timer start low (see the start values in the runner).
module harness (
  input       ring_step,
  input       rst_n,
  input       ring_rst_n,
  input       ring_in,
  input [5:0] fe_top0_data,
  input [5:0] fe_top1_data,
  input [5:0] fe_rowa0_data,
  input [5:0] fe_rowa1_data,
  input [5:0] fe_rowb0_data,
  input [5:0] fe_rowb1_data
);

  reg       core_clock = 1'b0;
  reg       ring_clock = 1'b0;
  reg [1:0] third = 2'd0;
  reg       released = 1'b0;

  wire xing_clock = core_clock & (third == 2'd0);
  wire xing_rise = ~core_clock & (third == 2'd0);

  always @($global_clock) begin
    core_clock <= ~core_clock;
    if (core_clock)
      third <= (third == 2'd2) ? 2'd0 : third + 2'd1;
    if (ring_step)
      ring_clock <= ~ring_clock;
    if (xing_rise)
      released <= 1'b1;
  end

  wire trigger;

  // rst_n is low up to the first crossing edge
  miter u_miter (
    .in_clk_core      (core_clock),
    .in_clk_xing      (xing_clock),
    .in_ring_clk      (ring_clock),
    .in_rst_n         (rst_n & released),
    .in_ring_rst_n    (ring_rst_n),
    .in_scan_en       (1'b0),
    .in_test_mode     (1'b0),
    .in_ring_in       (ring_in),
    .in_fe_top0_data  (fe_top0_data),
    .in_fe_top1_data  (fe_top1_data),
    .in_fe_rowa0_data (fe_rowa0_data),
    .in_fe_rowa1_data (fe_rowa1_data),
    .in_fe_rowb0_data (fe_rowb0_data),
    .in_fe_rowb1_data (fe_rowb1_data),
    .trigger          (trigger)
  );

  // pins compared once the reset has acted
  always @*
    if (released)
      assert (!trigger);

`ifdef CHECKS
  // auxiliary properties, proved together with the pins
  checks u_gold_checks (.enable (released));
  checks u_gate_checks (.enable (released));
`endif

`ifdef PAIR_CHECKS
  pair_checks u_pair_checks (.enable (released));
`endif

endmodule
