module bist_port #(
  parameter int ADDRESS_WIDTH = 9,
  parameter int PORTS = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [PORTS-1:0]         men,
  input  logic [PORTS-1:0]         wen,
  input  logic [PORTS-1:0]         ren,
  input  logic [ADDRESS_WIDTH-1:0] address,
  input  logic                     data,
  output logic [PORTS-1:0]         macro_men,
  output logic [PORTS-1:0]         macro_wen,
  output logic [PORTS-1:0]         macro_ren,
  output logic [ADDRESS_WIDTH-1:0] macro_address,
  output logic                     macro_data
);

  // The test command crosses the core from one controller to eleven macros,
  // so each macro takes it through a register of its own beside its pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_men <= '0;
      macro_wen <= '0;
      macro_ren <= '0;
      macro_address <= '0;
      macro_data <= 1'b0;
    end else begin
      macro_men <= men;
      macro_wen <= wen;
      macro_ren <= ren;
      macro_address <= address;
      macro_data <= data;
    end
  end

endmodule
