module best_two
  import maesteg_pkg::*;
#(
  parameter int LANES = GROUPS_PER_CYCLE
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,    // opens the clock gates for scan shift

  input  logic [LANES-1:0]        lane_valid,
  input  logic [LANES-1:0][15:0]  lane_magnitude,
  input  logic [LANES-1:0][8:0]   lane_top,
  input  logic [LANES-1:0][1:0]   lane_point,
  input  logic [LANES-1:0][3:0]   lane_bend,

  input  logic                    token_active,
  input  logic [9:0]              token_crossing,
  input  logic                    token_row,
  input  logic [8:0]              token_seed,
  input  logic                    token_close,
  input  logic                    token_no_odd,

  // next FIFO write: crossing number and stub
  output logic                    write_valid,
  output logic [29:0]             write_word
);

  localparam int QUEUE_DEPTH = 16;

  // candidate: magnitude, top half-strip, stub
  localparam int CANDIDATE_WIDTH = 45;

  // rank: magnitude, row, seed half-strip, top half-strip
  function automatic logic precedes(
    input logic        a_valid,
    input logic [34:0] a_key,
    input logic        b_valid,
    input logic [34:0] b_key
  );
    return a_valid && (!b_valid || (a_key < b_key));
  endfunction

  // best two of the lanes; a lower lane has the lower top half-strip
  logic [LANES-1:0]                      first_select;
  logic [LANES-1:0]                      second_select;
  logic [LANES-1:0][CANDIDATE_WIDTH-1:0] lane_candidate;
  logic                                  first_valid;
  logic                                  second_valid;
  logic [CANDIDATE_WIDTH-1:0]            first_candidate;
  logic [CANDIDATE_WIDTH-1:0]            second_candidate;

  always_comb begin
    for (int a = 0; a < LANES; a++) begin
      logic [2:0] losses;
      losses = '0;
      for (int b = 0; b < LANES; b++) begin
        if (b < a && lane_valid[b] && lane_magnitude[b] <= lane_magnitude[a]) begin
          losses = losses + 3'd1;
        end
        if (b > a && lane_valid[b] && lane_magnitude[b] < lane_magnitude[a]) begin
          losses = losses + 3'd1;
        end
      end
      first_select[a] = lane_valid[a] && (losses == 3'd0);
      second_select[a] = lane_valid[a] && (losses == 3'd1);
      lane_candidate[a] = {lane_magnitude[a], lane_top[a], token_crossing[3:0], token_row, token_seed, lane_point[a], lane_bend[a]};
    end
  end

  always_comb begin
    first_candidate = '0;
    second_candidate = '0;
    for (int a = 0; a < LANES; a++) begin
      first_candidate = first_candidate | (first_select[a] ? lane_candidate[a] : '0);
      second_candidate = second_candidate | (second_select[a] ? lane_candidate[a] : '0);
    end
  end

  assign first_valid = |first_select;
  assign second_valid = |second_select;

  logic                       reduced_active;
  logic [9:0]                 reduced_crossing;
  logic                       reduced_close;
  logic                       reduced_no_odd;
  logic                       reduced_first_valid;
  logic                       reduced_second_valid;
  logic [CANDIDATE_WIDTH-1:0] reduced_first;
  logic [CANDIDATE_WIDTH-1:0] reduced_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reduced_active <= 1'b0;
      reduced_crossing <= '0;
      reduced_close <= 1'b0;
      reduced_no_odd <= 1'b0;
      reduced_first_valid <= 1'b0;
      reduced_second_valid <= 1'b0;
      reduced_first <= '0;
      reduced_second <= '0;
    end else begin
      reduced_active <= token_active;
      reduced_crossing <= token_crossing;
      reduced_close <= token_close;
      reduced_no_odd <= token_no_odd;
      reduced_first_valid <= first_valid;
      reduced_second_valid <= second_valid;
      reduced_first <= first_candidate;
      reduced_second <= second_candidate;
    end
  end

  // running best two of each crossing of the slot
  logic [1:0]                       best_valid;
  logic [1:0][CANDIDATE_WIDTH-1:0]  best;
  logic [1:0]                       second_valid_running;
  logic [1:0][CANDIDATE_WIDTH-1:0]  second;
  logic                             held_valid;
  logic [19:0]                      held;
  logic [9:0]                       held_crossing;

  logic                             parity;
  logic                             first_wins;
  logic                             merged_best_valid;
  logic [CANDIDATE_WIDTH-1:0]       merged_best;
  logic                             merged_second_valid;
  logic [CANDIDATE_WIDTH-1:0]       merged_second;

  logic [34:0] first_key;
  logic [34:0] second_key;
  logic [34:0] best_key;
  logic [34:0] second_running_key;

  assign parity = reduced_crossing[0];
  assign first_key = {reduced_first[44:29], reduced_first[15:6], reduced_first[28:20]};
  assign second_key = {reduced_second[44:29], reduced_second[15:6], reduced_second[28:20]};
  assign best_key = {best[parity][44:29], best[parity][15:6], best[parity][28:20]};
  assign second_running_key = {second[parity][44:29], second[parity][15:6], second[parity][28:20]};
  assign first_wins = precedes(reduced_first_valid, first_key, best_valid[parity], best_key);

  // which results exist follows from the valid bits alone, so the queue positions do not wait for the comparisons
  logic [2:0] merged_total;

  assign merged_total = 3'(reduced_first_valid) + 3'(reduced_second_valid) + 3'(best_valid[parity]) + 3'(second_valid_running[parity]);
  assign merged_best_valid = (merged_total != 3'd0);
  assign merged_second_valid = (merged_total >= 3'd2);

  // one comparison level, then the selection
  always_comb begin
    if (first_wins) begin
      merged_best = reduced_first;
      if (precedes(reduced_second_valid, second_key, best_valid[parity], best_key)) begin
        merged_second = reduced_second;
      end else begin
        merged_second = best[parity];
      end
    end else begin
      merged_best = best[parity];
      if (precedes(reduced_first_valid, first_key, second_valid_running[parity], second_running_key)) begin
        merged_second = reduced_first;
      end else begin
        merged_second = second[parity];
      end
    end
  end

  // stubs released at a close, in FIFO order
  logic [2:0]       push_valid;
  logic [2:0][29:0] push_word;

  always_comb begin
    push_valid = '0;
    push_word = '0;
    if (reduced_active && reduced_close) begin
      push_valid[0] = merged_best_valid;
      push_word[0] = {reduced_crossing, merged_best[19:0]};
      if (parity) begin
        push_valid[1] = held_valid;
        push_word[1] = {held_crossing, held};
        push_valid[2] = merged_second_valid;
        push_word[2] = {reduced_crossing, merged_second[19:0]};
      end else if (reduced_no_odd) begin
        push_valid[1] = merged_second_valid;
        push_word[1] = {reduced_crossing, merged_second[19:0]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= '0;
      best <= '0;
      second_valid_running <= '0;
      second <= '0;
      held_valid <= 1'b0;
      held <= '0;
      held_crossing <= '0;
    end else if (reduced_active) begin
      if (reduced_close) begin
        best_valid[parity] <= 1'b0;
        second_valid_running[parity] <= 1'b0;
        if (parity) begin
          held_valid <= 1'b0;
        end else begin
          held_valid <= merged_second_valid && !reduced_no_odd;
          held <= merged_second[19:0];
          held_crossing <= reduced_crossing;
        end
      end else begin
        best_valid[parity] <= merged_best_valid;
        best[parity] <= merged_best;
        second_valid_running[parity] <= merged_second_valid;
        second[parity] <= merged_second;
      end
    end
  end

  // write queue
  logic [QUEUE_DEPTH-1:0][29:0] queue;
  logic [3:0]  queue_head;
  logic [4:0]  queue_count;
  logic [1:0]  push_total;
  logic [3:0]  queue_tail;

  always_comb begin
    push_total = '0;
    for (int i = 0; i < 3; i++) begin
      push_total = push_total + 2'(push_valid[i]);
    end
  end

  assign queue_tail = queue_head + queue_count[3:0];

  // the entries that this cycle writes, and their words
  logic [QUEUE_DEPTH-1:0]        entry_write;
  logic [QUEUE_DEPTH-1:0][29:0]  entry_word;

  always_comb begin
    logic [1:0] position;
    position = '0;
    entry_write = '0;
    entry_word = '0;
    for (int i = 0; i < 3; i++) begin
      if (push_valid[i]) begin
        entry_write[queue_tail + 4'(position)] = 1'b1;
        entry_word[queue_tail + 4'(position)] = push_word[i];
        position = position + 2'd1;
      end
    end
  end

  // each entry is clocked only in the cycle that writes it
  // Each entry holds a register of its own rather than a row of an array,
  // because an array written under sixteen clocks is read as a memory.
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic        entry_clock;
    logic [29:0] stored;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= entry_word[e];
    end

    assign queue[e] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head + 4'(write_valid);
      queue_count <= queue_count + 5'(push_total) - 5'(write_valid);
    end
  end

  assign write_valid = (queue_count != 5'd0);
  assign write_word = queue[queue_head];

  // assertions hold once a reset has been applied and released
  logic checks_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_on <= 1'b0;
    end else begin
      checks_on <= 1'b1;
    end
  end

  // the queue never overflows
  always_ff @(posedge clk) begin
    if (checks_on && $past(checks_on)) begin
      assert (6'(queue_count) + 6'(push_total) - 6'(write_valid) <= 6'(QUEUE_DEPTH));
    end
  end

endmodule
