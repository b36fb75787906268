// clocks for the two copies, started in any common state
// One step of the global clock is half a period of clk_core. clk_xing rises
// with every third rise of clk_core from a first phase that is left open,
// and ring_clk may move in any step. The pins are compared from the first
// step, so every reset sequence is covered as well.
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
  reg [1:0] third;

  wire xing_clock = core_clock & (third == 2'd0);

  always @($global_clock) begin
    core_clock <= ~core_clock;
    if (core_clock)
      third <= (third[1] | (third == 2'd2)) ? 2'd0 : third + 2'd1;
    if (ring_step)
      ring_clock <= ~ring_clock;
  end

  wire trigger;

  miter u_miter (
    .in_clk_core      (core_clock),
    .in_clk_xing      (xing_clock),
    .in_ring_clk      (ring_clock),
    .in_rst_n         (rst_n),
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

  always @*
    assert (!trigger);

`ifdef CHECKS
  // auxiliary properties, proved together with the pins
  checks u_gold_checks (.enable (1'b1));
  checks u_gate_checks (.enable (1'b1));
`endif

`ifdef PAIR_CHECKS
  pair_checks u_pair_checks (.enable (1'b1));
`endif

endmodule
