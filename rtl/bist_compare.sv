module bist_compare #(
  parameter int WIDTH = 32,
  parameter int PORTS = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         clear,
  input  logic                         expected,
  input  logic [PORTS-1:0]             check,
  input  logic [PORTS-1:0][WIDTH-1:0]  data,
  output logic                         fail
);

  localparam int Bytes = WIDTH / 8;

  logic [PORTS-1:0][Bytes-1:0] mismatch;
  logic [PORTS-1:0][Bytes-1:0] mismatch_held;

  // read data arrives late in the cycle: each byte is judged beside its pins and registered
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    for (genvar part = 0; part < Bytes; part++) begin : g_byte
      assign mismatch[port][part] = check[port] & (expected ? ~&data[port][8 * part +: 8] : |data[port][8 * part +: 8]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_held <= '0;
    end else begin
      mismatch_held <= mismatch;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else if (|mismatch_held) begin
      fail <= 1'b1;
    end
  end

endmodule
