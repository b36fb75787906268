// single-port table macro with its contents, for a proof in which its read
// enable differs between the copies
// Both clock pins are tied to one clock in the wrapper, so one edge serves.
// A write with the read enable set returns the written word (write-through).
module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [15:0] A_DIN,
  input         A_DLY,
  output [15:0] A_DOUT,
  input  [15:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [15:0] A_BIST_DIN,
  input  [15:0] A_BIST_BM
);

  reg [15:0] contents [0:255];
  reg [15:0] read_word;

  wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [15:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [15:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire [15:0] merged = (contents[address] & ~mask) | (data & mask);

  always @(posedge A_CLK) begin
    if (enable && write) begin
      contents[address] <= merged;
      if (read)
        read_word <= merged;
    end else if (enable && read) begin
      read_word <= contents[address];
    end
  end

  assign A_DOUT = read_word;
endmodule
