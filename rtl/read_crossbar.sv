module read_crossbar
  import maesteg_pkg::*;
#(
  parameter int LANES = GROUPS_PER_CYCLE
) (
  input  logic                    clk,
  input  logic [7:0][31:0]        bank_dout,
  input  logic [LANES-1:0][7:0]   select,
  output logic [LANES-1:0][31:0]  lane_code
);

  // bank outputs captured at the pins
  logic [7:0][31:0] capture;

  always_ff @(posedge clk) begin
    capture <= bank_dout;
  end

  // lane l reads the bank of its one-hot select
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_code[l] = '0;
      for (int b = 0; b < 8; b++) begin
        lane_code[l] = lane_code[l] | (select[l][b] ? capture[b] : 32'd0);
      end
    end
  end

endmodule
