module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 10;
  localparam int MAX_LENGTH = 4096;
  localparam int STEADY_BITS = 16;
  localparam int WALK_BITS = 16;
  localparam int RANDOM_BITS = 96;
  localparam int PATTERN_BITS = STEADY_BITS + WALK_BITS + RANDOM_BITS;
  localparam real PERIOD_NS = 40.0;
  localparam int MAX_REPORTS = 5;

  logic clk_core = 1'b0;
  logic [5:0] fe_rowb0_data = '0;
  logic [5:0] fe_rowb1_data = '0;
  wire [9:0] stub_data;
  wire ring_out;
  wire mon_vdd;
  wire mon_out;
  wire mon_vss;

  // Every clock is taken from clk_core in test mode, and every asynchronous
  // reset from its pin, so both reset pins stay high for the whole shift.
  maesteg dut (
    .clk_core      (clk_core),
    .clk_xing      (1'b0),
    .ring_clk      (1'b0),
    .rst_n         (1'b1),
    .ring_rst_n    (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .ring_in       (1'b0),
    .fe_top0_data  (6'd0),
    .fe_top1_data  (6'd0),
    .fe_rowa0_data (6'd0),
    .fe_rowa1_data (6'd0),
    .fe_rowb0_data (fe_rowb0_data),
    .fe_rowb1_data (fe_rowb1_data),
    .stub_data     (stub_data),
    .ring_out      (ring_out),
    .mon_vdd       (mon_vdd),
    .mon_out       (mon_out),
    .mon_vss       (mon_vss)
  );

  int length [CHAINS];
  int longest;
  int seed;
  logic stream [CHAINS][MAX_LENGTH + PATTERN_BITS];
  int checked [CHAINS];
  int mismatches [CHAINS];

  // scan inputs and outputs by chain
  function automatic void drive(int chain, logic value);
    if (chain < 6) begin
      fe_rowb0_data[chain] = value;
    end else begin
      fe_rowb1_data[chain - 6] = value;
    end
  endfunction

  // steady pairs, then a one walking through zeros, then a chain's own random bits
  task automatic make_streams();
    logic [31:0] state;
    int total;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total = longest + PATTERN_BITS;
      for (int bit_index = 0; bit_index < total; bit_index++) begin
        stream[chain][bit_index] = 1'b0;
      end
      for (int bit_index = 0; bit_index < STEADY_BITS; bit_index++) begin
        stream[chain][bit_index] = bit_index[1];
      end
      stream[chain][STEADY_BITS + chain] = 1'b1;
      state = 32'h1234_5678 ^ (32'(seed) * 32'd2654435761) ^ (32'(chain + 1) << 20);
      if (state == 0) begin
        state = 32'd1;
      end
      for (int bit_index = STEADY_BITS + WALK_BITS; bit_index < total; bit_index++) begin
        state = state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
        stream[chain][bit_index] = state[31];
      end
    end
  endtask

  initial begin
    string key;
    int failed_chains;
    int total_flops;

    // chain lengths from the layout's record
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      key = $sformatf("chain%0d_length=%%d", chain);
      if (!$value$plusargs(key, length[chain]) || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN SHIFT FAIL: no valid +chain%0d_length", chain);
        $fatal(1);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    make_streams();

    // Bit n of a chain enters at edge n + 1 and reaches the scan output at
    // edge n + length, where it stays until the next edge.
    for (int edge_index = 0; edge_index < longest + PATTERN_BITS - 1; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        drive(chain, stream[chain][edge_index]);
      end
      #(PERIOD_NS / 2);
      clk_core = 1'b1;
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        entered = edge_index + 1 - length[chain];
        if (entered >= 0) begin
          checked[chain]++;
          if (stub_data[chain] !== stream[chain][entered]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= MAX_REPORTS) begin
              $display("chain %0d: bit %0d read %b at edge %0d, %b expected",
                       chain, entered, stub_data[chain], edge_index + 1, stream[chain][entered]);
            end
          end
        end
      end
      #(PERIOD_NS / 4);
      clk_core = 1'b0;
    end

    // verdict
    failed_chains = 0;
    total_flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total_flops += length[chain];
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, length[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < PATTERN_BITS) begin
        failed_chains++;
      end
    end
    if (failed_chains != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains wrong", failed_chains, CHAINS);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d bits through each", CHAINS, total_flops, PATTERN_BITS);
    $finish;
  end

endmodule
