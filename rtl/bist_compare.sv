module bist_compare #(
  parameter int WIDTH = 32,
  parameter int PORTS = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         clear,
  input  logic                         port_select,
  input  logic                         expected,
  input  logic [PORTS-1:0]             check,
  input  logic [PORTS-1:0][WIDTH-1:0]  data,
  output logic                         fail
);

  logic [WIDTH-1:0] captured;
  logic             mismatch;

  // The read data arrives late in the cycle, so it is registered beside the
  // macro pins before it is judged. The select is static for a whole pass.
  always_ff @(posedge clk) begin
    captured <= port_select ? data[PORTS-1] : data[0];
  end

  assign mismatch = |check & (expected ? ~&captured : |captured);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
