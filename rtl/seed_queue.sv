module seed_queue
  import maesteg_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,        // opens the clock gates for scan shift
  input  logic [2:0]         core_phase,
  input  logic [8:0]         slot,

  // bottom-row words: rowa0, rowa1, rowb0, rowb1
  input  logic [3:0]         word_valid,
  input  logic [3:0][7:0]    word_centroid,
  input  logic [3:0]         word_xparity,

  input  logic [1:0][7:0]    cfg_start,
  input  logic [1:0][7:0]    cfg_width,

  // head after the drops of the next cycle
  output logic               candidate_valid,
  output logic               candidate_row,
  output logic [8:0]         candidate_seed,
  output logic [9:0]         candidate_crossing,
  output logic               candidate_empty,
  output logic [8:0]         candidate_low,
  output logic [8:0]         candidate_high,
  output logic               candidate_last,
  output logic               candidate_has_odd,
  input  logic               start,

  // drops of the current cycle
  output logic               drop_valid,
  output logic [2:0]         drop_slot,
  output logic [4:0]         inc_seeds_dropped
);

  localparam int DEPTH = SEED_QUEUE_DEPTH;

  // configuration stage
  logic [1:0][10:0] start_offset;
  logic [1:0][10:0] end_offset;
  logic [1:0]       width_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_offset <= '0;
      end_offset <= '0;
      width_zero <= '1;
    end else begin
      for (int r = 0; r < 2; r++) begin
        start_offset[r] <= 11'(signed'(cfg_start[r]));
        end_offset[r] <= 11'(signed'(cfg_start[r])) + 11'(cfg_width[r]) - 11'd1;
        width_zero[r] <= (cfg_width[r] == 8'd0);
      end
    end
  end

  // capture at the edge after the capture edge
  logic [3:0]      captured_valid;
  logic [3:0][7:0] captured_centroid;
  logic [3:0]      captured_xparity;
  logic [8:0]      captured_slot;

  // clocked only in the cycles that load it
  logic capture_clock;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (core_phase == 3'd0),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock or negedge rst_n) begin
    if (!rst_n) begin
      captured_valid <= '0;
      captured_centroid <= '0;
      captured_xparity <= '0;
      captured_slot <= '0;
    end else begin
      captured_valid <= word_valid;
      captured_centroid <= word_centroid;
      captured_xparity <= word_xparity;
      captured_slot <= slot;
    end
  end

  // queue state
  logic [3:0]      head;
  logic [4:0]      count;
  logic [7:0][2:0] slot_count;

  logic [DEPTH-1:0]       entry_row;
  logic [DEPTH-1:0][8:0]  entry_seed;
  logic [DEPTH-1:0][9:0]  entry_crossing;
  logic [DEPTH-1:0]       entry_empty;
  logic [DEPTH-1:0][8:0]  entry_low;
  logic [DEPTH-1:0][8:0]  entry_high;
  logic [DEPTH-1:0]       entry_last;
  logic [DEPTH-1:0]       entry_has_odd;

  // search order and admission
  logic [3:0][1:0]  rank;
  logic [2:0]       valid_total;
  logic [4:0]       free;
  logic [3:0]       admitted;
  logic [2:0]       admitted_total;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      rank[q] = '0;
      for (int o = 0; o < 4; o++) begin
        if (captured_valid[o] && ((captured_xparity[o] < captured_xparity[q]) || (captured_xparity[o] == captured_xparity[q] && o < q))) begin
          rank[q] = rank[q] + 2'd1;
        end
      end
    end
  end

  assign valid_total = 3'(captured_valid[0]) + 3'(captured_valid[1]) + 3'(captured_valid[2]) + 3'(captured_valid[3]);
  assign free = 5'(DEPTH) - count;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      admitted[q] = captured_valid[q] && (5'(rank[q]) < free);
    end
  end

  assign admitted_total = 3'(admitted[0]) + 3'(admitted[1]) + 3'(admitted[2]) + 3'(admitted[3]);

  // admitted seeds in search order
  logic [3:0]       ordered_row;
  logic [3:0][8:0]  ordered_seed;
  logic [3:0]       ordered_xparity;
  logic [3:0]       ordered_last;
  logic             has_odd;

  always_comb begin
    ordered_row = '0;
    ordered_seed = '0;
    ordered_xparity = '0;
    ordered_last = '0;
    has_odd = 1'b0;
    for (int q = 0; q < 4; q++) begin
      if (admitted[q]) begin
        ordered_row[rank[q]] = 1'(q >> 1);
        ordered_seed[rank[q]] = {1'(q), captured_centroid[q]};
        ordered_xparity[rank[q]] = captured_xparity[q];
        ordered_last[rank[q]] = 1'b1;
        has_odd = has_odd || captured_xparity[q];
      end
    end
    for (int j = 0; j < 3; j++) begin
      if (3'(j + 1) < admitted_total && ordered_xparity[j + 1] == ordered_xparity[j]) begin
        ordered_last[j] = 1'b0;
      end
    end
  end

  logic [3:0]       staged_row;
  logic [3:0][8:0]  staged_seed;
  logic [3:0]       staged_xparity;
  logic [3:0]       staged_last;
  logic             staged_has_odd;
  logic [8:0]       staged_slot;
  logic [2:0]       staged_total;
  logic [2:0]       full_drops;

  // the stage is clocked only in the cycle that loads it
  logic stage_clock;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (core_phase == 3'd1),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock or negedge rst_n) begin
    if (!rst_n) begin
      staged_row <= '0;
      staged_seed <= '0;
      staged_xparity <= '0;
      staged_last <= '0;
      staged_has_odd <= 1'b0;
      staged_slot <= '0;
      staged_total <= '0;
    end else begin
      staged_row <= ordered_row;
      staged_seed <= ordered_seed;
      staged_xparity <= ordered_xparity;
      staged_last <= ordered_last;
      staged_has_odd <= has_odd;
      staged_slot <= captured_slot;
      staged_total <= admitted_total;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_drops <= '0;
    end else begin
      full_drops <= (core_phase == 3'd1) ? valid_total - admitted_total : 3'd0;
    end
  end

  // one seed enters in each of the cycles of phase 2 to 5, early enough for its first start
  logic [1:0]  entering_index;
  logic        entering;
  logic        entering_row;
  logic [8:0]  entering_seed;
  logic [9:0]  entering_crossing;
  logic [10:0] entering_low;
  logic [10:0] entering_high;
  logic        entering_empty;
  logic [3:0]  tail;

  assign entering_index = 2'(core_phase - 3'd2);
  assign entering = (core_phase >= 3'd2) && (3'(entering_index) < staged_total);
  assign entering_row = staged_row[entering_index];
  assign entering_seed = staged_seed[entering_index];
  assign entering_crossing = {staged_slot, 1'b0} - 10'd2 + 10'(staged_xparity[entering_index]);
  assign entering_low = {2'b00, entering_seed} + start_offset[entering_row];
  assign entering_high = {2'b00, entering_seed} + end_offset[entering_row];
  assign entering_empty = width_zero[entering_row] || entering_high[10] || (!entering_low[10] && entering_low[9]);
  assign tail = head + count[3:0];

  // storage: each entry is clocked only in the cycle that writes it
  // Each entry holds registers of its own rather than a row of an array,
  // because an array written under sixteen clocks is read as a memory.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic       entry_clock;
    logic       row;
    logic [8:0] seed;
    logic [9:0] crossing;
    logic       empty;
    logic [8:0] low;
    logic [8:0] high;
    logic       last;
    logic       has_odd;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entering && tail == 4'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      row <= entering_row;
      seed <= entering_seed;
      crossing <= entering_crossing;
      empty <= entering_empty;
      low <= entering_low[10] ? 9'd0 : entering_low[8:0];
      high <= entering_high[9] ? 9'd511 : entering_high[8:0];
      last <= staged_last[entering_index];
      has_odd <= staged_has_odd;
    end

    assign entry_row[e] = row;
    assign entry_seed[e] = seed;
    assign entry_crossing[e] = crossing;
    assign entry_empty[e] = empty;
    assign entry_low[e] = low;
    assign entry_high[e] = high;
    assign entry_last[e] = last;
    assign entry_has_odd[e] = has_odd;
  end

  // phase and slot of the next cycle, registered a cycle ahead
  logic       phase5_next;
  logic [2:0] slot_next;
  logic [2:0] expiring_slot;
  logic [2:0] drops;
  logic [3:0] candidate_index;
  logic [2:0] candidate_slot;
  logic [2:0] expiring_after;
  logic [2:0] drops_after;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase5_next <= 1'b0;
      slot_next <= '0;
    end else begin
      phase5_next <= (core_phase == 3'd3);
      slot_next <= slot[2:0] + ((core_phase >= 3'd4) ? 3'd1 : 3'd0);
    end
  end

  // seeds of slot k expire in cycle C_k+25, the cycle after capture edge C_(k+4)
  // the count is taken a cycle early, less a seed of that slot that starts at the edge between
  assign expiring_after = slot[2:0] + 3'd1 - 3'd4;
  assign drops_after = slot_count[expiring_after] - ((start && candidate_slot == expiring_after) ? 3'd1 : 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops <= '0;
      expiring_slot <= '0;
    end else begin
      drops <= (core_phase == 3'd5) ? drops_after : 3'd0;
      expiring_slot <= expiring_after;
    end
  end

  assign candidate_index = head + 4'(drops);
  assign candidate_row = entry_row[candidate_index];
  assign candidate_seed = entry_seed[candidate_index];
  assign candidate_crossing = entry_crossing[candidate_index];
  assign candidate_empty = entry_empty[candidate_index];
  assign candidate_low = entry_low[candidate_index];
  assign candidate_high = entry_high[candidate_index];
  assign candidate_last = entry_last[candidate_index];
  assign candidate_has_odd = entry_has_odd[candidate_index];
  assign candidate_slot = candidate_crossing[3:1] + 3'd1;
  assign candidate_valid = (count > 5'(drops)) && ((candidate_slot != slot_next) || phase5_next);

  // assertions hold once a reset has been applied and released
  logic checks_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_on <= 1'b0;
    end else begin
      checks_on <= 1'b1;
    end
  end

  // expired seeds are a prefix of the queue
  always_ff @(posedge clk) begin
    if (checks_on && $past(checks_on)) begin
      assert (count <= 5'(DEPTH) && 5'(drops) <= count);
    end
  end

  // pointers and counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
      slot_count <= '0;
      drop_valid <= 1'b0;
      drop_slot <= '0;
      inc_seeds_dropped <= '0;
    end else begin
      head <= head + 4'(drops) + 4'(start);
      count <= count - 5'(drops) - 5'(start) + 5'(entering);
      if (drops != 3'd0) begin
        slot_count[expiring_slot] <= 3'd0;
      end
      if (start) begin
        slot_count[candidate_slot] <= slot_count[candidate_slot] - 3'd1;
      end
      if (core_phase == 3'd2) begin
        slot_count[staged_slot[2:0]] <= staged_total;
      end
      drop_valid <= (drops != 3'd0);
      drop_slot <= expiring_slot;
      inc_seeds_dropped <= 5'(drops) + 5'(full_drops);
    end
  end

endmodule
