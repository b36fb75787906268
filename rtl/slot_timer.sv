module slot_timer (
  input  logic       clk,
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       chip_rst_n,
  input  logic       core_reset_request,
  input  logic       xing_reset_request,
  input  logic       bist_hold,
  output logic       chip_reset_n,
  output logic       core_reset_n,
  output logic       xing_run,
  output logic       capture,
  output logic       accept,
  output logic [8:0] slot,
  output logic [2:0] core_phase
);

  localparam logic [6:0] AcceptDelay = 7'd88;

  logic [6:0] ready_count;

  // rst_n is timed as an input on the crossing clock and needs no synchronizer
  always_ff @(posedge clk) begin
    chip_reset_n <= rst_n;
  end

  // capture is high in the second crossing of a slot
  always_ff @(posedge clk) begin
    capture <= rst_n & ~capture;
  end

  // domain resets change only at slot boundaries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_n <= 1'b0;
      xing_run <= 1'b0;
    end else if (!capture) begin
      core_reset_n <= ~(core_reset_request | bist_hold);
      xing_run <= ~xing_reset_request;
    end
  end

  // slot counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '1;
    end else if (capture) begin
      slot <= slot + 9'd1;
    end
  end

  // slots since the core left reset
  always_ff @(posedge clk) begin
    if (!rst_n || !core_reset_n) begin
      ready_count <= '0;
    end else if (capture && ready_count != AcceptDelay) begin
      ready_count <= ready_count + 7'd1;
    end
  end

  assign accept = (ready_count == AcceptDelay) & core_reset_n & xing_run;

  // core cycle within the slot, 0 in the cycle that starts at a capture edge
  always_ff @(posedge core_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      core_phase <= 3'd3;
    end else if (core_phase == 3'd5) begin
      core_phase <= 3'd0;
    end else begin
      core_phase <= core_phase + 3'd1;
    end
  end

endmodule
