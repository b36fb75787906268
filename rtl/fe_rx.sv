module fe_rx (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       capture,
  input  logic       accept,
  input  logic       mask,
  input  logic [5:0] data,
  output logic       word_valid,
  output logic [7:0] word_centroid,
  output logic [1:0] word_width,
  output logic       word_xparity,
  output logic       parity_error
);

  logic [5:0]  beat0;
  logic [11:0] word;
  logic        parity_good;

  // beat 0 is taken on every edge and used at the capture edge
  always_ff @(posedge clk) begin
    beat0 <= data;
  end

  assign word = {beat0, data};
  assign parity_good = ~^word;

  // hand-over to the core, held for one slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_centroid <= '0;
      word_width <= '0;
      word_xparity <= 1'b0;
      parity_error <= 1'b0;
    end else if (capture) begin
      word_valid <= accept & ~mask & parity_good & (word[3:2] != 2'd0);
      word_centroid <= word[11:4];
      word_width <= word[3:2];
      word_xparity <= word[1];
      parity_error <= accept & ~mask & ~parity_good;
    end
  end

endmodule
