module stub_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        capture,
  input  logic        run,
  input  logic [19:0] tx_word,
  output logic [9:0]  stub_data
);

  localparam logic [19:0] IdleWord = 20'h00008;

  logic [19:0] word;
  logic [9:0]  beat1;

  assign word = run ? tx_word : IdleWord;

  // the rst_n pin is sampled here too, to send idle from the edge that sees it low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat1 <= IdleWord[9:0];
    end else if (capture) begin
      beat1 <= word[9:0];
    end
  end

  // these flops end the scan chains and must drive the pins directly
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stub_data <= IdleWord[9:0];
    end else if (capture) begin
      stub_data <= word[19:10];
    end else begin
      stub_data <= beat1;
    end
  end

endmodule
