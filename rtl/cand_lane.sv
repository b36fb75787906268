module cand_lane
  import maesteg_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  // decode stage
  input  logic [31:0]  code,
  input  logic         lane_valid,
  input  logic [5:0]   lane_group,
  input  logic [10:0]  seed_offset,
  input  logic [10:0]  shifted_offset,

  // crossing stage
  input  logic [8:0]   window_low,
  input  logic [8:0]   window_high,
  input  logic [3:0]   window_stamp,
  input  logic [5:0]   window_shift,

  // product stage
  input  logic [15:0]  factor,
  input  logic [1:0]   zscale,

  // window stage
  input  logic [15:0]  pt_limit,

  output logic         error_corrected,
  output logic         error_uncorrectable,

  output logic         stub_valid,
  output logic [15:0]  stub_magnitude,
  output logic [8:0]   stub_top,
  output logic [1:0]   stub_point,
  output logic [3:0]   stub_bend
);

  localparam int PRODUCT_WIDTH = 26;

  function automatic logic [2*PRODUCT_WIDTH-1:0] compress(
    input logic [PRODUCT_WIDTH-1:0] a,
    input logic [PRODUCT_WIDTH-1:0] b,
    input logic [PRODUCT_WIDTH-1:0] c
  );
    logic [PRODUCT_WIDTH-1:0] sum;
    logic [PRODUCT_WIDTH-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // decode
  logic [25:0] data;
  logic        corrected;
  logic        uncorrectable;
  logic [5:0]  group;
  logic [10:0] top_base;

  secded_decode u_decode (
    .code          (code),
    .data          (data),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  assign group = lane_group + 6'(LANE);
  assign top_base = {2'b00, group, 3'b000};

  logic        decoded_valid;
  logic        decoded_uncorrectable;
  logic [1:0]  decoded_width;
  logic [2:0]  decoded_centroid;
  logic [3:0]  decoded_stamp;
  logic [5:0]  decoded_group;
  logic [10:0] distance_base;
  logic [10:0] beyond_base;
  logic [9:0]  negated_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded_valid <= 1'b0;
      decoded_uncorrectable <= 1'b0;
      decoded_width <= '0;
      decoded_centroid <= '0;
      decoded_stamp <= '0;
      decoded_group <= '0;
      distance_base <= '0;
      beyond_base <= '0;
      negated_base <= '0;
      error_corrected <= 1'b0;
      error_uncorrectable <= 1'b0;
    end else begin
      decoded_valid <= lane_valid;
      decoded_uncorrectable <= uncorrectable;
      decoded_width <= data[1:0];
      decoded_centroid <= data[4:2];
      decoded_stamp <= data[8:5];
      decoded_group <= group;
      distance_base <= seed_offset - top_base;
      beyond_base <= shifted_offset - top_base;
      negated_base <= top_base[9:0] - seed_offset[9:0];
      error_corrected <= lane_valid && corrected;
      error_uncorrectable <= lane_valid && uncorrectable;
    end
  end

  // cluster, range, crossing point and bend
  logic        cluster;
  logic [8:0]  top;
  logic        in_range;
  logic [10:0] distance;
  logic [10:0] beyond;
  logic [9:0]  negated;
  logic        negative;
  logic        over;
  logic [9:0]  magnitude;
  logic [5:0]  point_raw;

  assign cluster = decoded_valid && !decoded_uncorrectable && (decoded_width != 2'd0) && (decoded_stamp == window_stamp);
  assign top = {decoded_group, decoded_centroid};
  assign in_range = (top >= window_low) && (top <= window_high);
  assign distance = distance_base - 11'(decoded_centroid);
  assign beyond = beyond_base - 11'(decoded_centroid);
  assign negated = negated_base + 10'(decoded_centroid);
  assign negative = distance[10];
  assign over = !beyond[10] && (beyond != 11'd0);

  always_comb begin
    if (negative) begin
      magnitude = negated;
      point_raw = 6'd0;
    end else if (over) begin
      magnitude = beyond[9:0];
      point_raw = window_shift;
    end else begin
      magnitude = 10'd0;
      point_raw = distance[5:0];
    end
  end

  logic        bend_valid;
  logic        bend_negative;
  logic [9:0]  bend_magnitude;
  logic [5:0]  bend_point;
  logic [8:0]  bend_top;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bend_valid <= 1'b0;
      bend_negative <= 1'b0;
      bend_magnitude <= '0;
      bend_point <= '0;
      bend_top <= '0;
    end else begin
      bend_valid <= cluster && in_range;
      bend_negative <= negative;
      bend_magnitude <= magnitude;
      bend_point <= point_raw;
      bend_top <= top;
    end
  end

  // product in carry-save form
  logic [PRODUCT_WIDTH-1:0] partial [10];
  logic [PRODUCT_WIDTH-1:0] layer1 [7];
  logic [PRODUCT_WIDTH-1:0] layer2 [5];
  logic [PRODUCT_WIDTH-1:0] layer3 [4];
  logic [PRODUCT_WIDTH-1:0] layer4 [3];
  logic [PRODUCT_WIDTH-1:0] layer5 [2];
  logic [5:0] point_shifted;

  always_comb begin
    for (int j = 0; j < 10; j++) begin
      partial[j] = bend_magnitude[j] ? (PRODUCT_WIDTH'(factor) << j) : '0;
    end
    {layer1[1], layer1[0]} = compress(partial[0], partial[1], partial[2]);
    {layer1[3], layer1[2]} = compress(partial[3], partial[4], partial[5]);
    {layer1[5], layer1[4]} = compress(partial[6], partial[7], partial[8]);
    layer1[6] = partial[9];
    {layer2[1], layer2[0]} = compress(layer1[0], layer1[1], layer1[2]);
    {layer2[3], layer2[2]} = compress(layer1[3], layer1[4], layer1[5]);
    layer2[4] = layer1[6];
    {layer3[1], layer3[0]} = compress(layer2[0], layer2[1], layer2[2]);
    layer3[2] = layer2[3];
    layer3[3] = layer2[4];
    {layer4[1], layer4[0]} = compress(layer3[0], layer3[1], layer3[2]);
    layer4[2] = layer3[3];
    {layer5[1], layer5[0]} = compress(layer4[0], layer4[1], layer4[2]);
  end

  assign point_shifted = bend_point >> zscale;

  logic                     product_valid;
  logic                     product_negative;
  logic [PRODUCT_WIDTH-1:0] product_sum;
  logic [PRODUCT_WIDTH-1:0] product_carry;
  logic [1:0]               product_point;
  logic [8:0]               product_top;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_negative <= 1'b0;
      product_sum <= '0;
      product_carry <= '0;
      product_point <= '0;
      product_top <= '0;
    end else begin
      product_valid <= bend_valid;
      product_negative <= bend_negative;
      product_sum <= layer5[0];
      product_carry <= layer5[1];
      product_point <= (point_shifted > 6'd3) ? 2'd3 : point_shifted[1:0];
      product_top <= bend_top;
    end
  end

  // magnitude and pT window
  // the limit test runs beside the final adder: limit - sum - carry >= 0
  localparam int TEST_WIDTH = PRODUCT_WIDTH + 2;

  logic [15:0]              product;
  logic [TEST_WIDTH-1:0]    test_a;
  logic [TEST_WIDTH-1:0]    test_b;
  logic [TEST_WIDTH-1:0]    test_c;
  logic [TEST_WIDTH-1:0]    test_sum;
  logic [TEST_WIDTH-1:0]    test_carry;
  logic [TEST_WIDTH-1:0]    excess;
  logic                     in_window;
  logic [3:0]               bend_code;

  assign product = product_sum[15:0] + product_carry[15:0];
  assign test_a = TEST_WIDTH'(pt_limit);
  assign test_b = ~TEST_WIDTH'(product_sum);
  assign test_c = ~TEST_WIDTH'(product_carry);
  assign test_sum = test_a ^ test_b ^ test_c;
  assign test_carry = ((test_a & test_b) | (test_a & test_c) | (test_b & test_c)) << 1;
  assign excess = test_sum + test_carry + TEST_WIDTH'(2);
  assign in_window = !excess[TEST_WIDTH-1];
  assign bend_code = product_negative ? (4'd0 - {1'b0, product[15:13]}) : {1'b0, product[15:13]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stub_valid <= 1'b0;
      stub_magnitude <= '0;
      stub_top <= '0;
      stub_point <= '0;
      stub_bend <= '0;
    end else begin
      stub_valid <= product_valid && in_window;
      stub_magnitude <= product;
      stub_top <= product_top;
      stub_point <= product_point;
      stub_bend <= bend_code;
    end
  end

endmodule
