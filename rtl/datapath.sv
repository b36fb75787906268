module datapath
  import maesteg_pkg::*;
(
  input  logic                 clk,              // core clock (clk_core through the pads)
  input  logic                 chip_rst_n,       // reset by rst_n only (table port arbiter, anything that must live through a core-alone reset)
  input  logic                 core_rst_n,       // datapath reset: rst_n, CORE_RESET, BIST; asserted and released at slot boundaries (a crossing-domain flop, timed as a synchronous path)
  input  logic [2:0]           core_phase,       // 0..5, equals 0 in core cycle C_k (the cycle that starts at the capture edge of slot k), 1 in C_k+1, ...
  input  logic [8:0]           slot,             // slot counter k from the crossing domain; changes at the capture edge C_k to k
  input  logic                 xing_run,         // crossing domain out of reset (crossing-domain flop); rule 8 of the interface
  input  logic                 scan_en,          // opens the clock gates for scan shift

  // words of slot k from the front-end receivers, crossing-domain registers loaded at C_k and held for one slot
  // port order: 0 top0, 1 top1, 2 rowa0, 3 rowa1, 4 rowb0, 5 rowb1
  input  logic [5:0]           word_valid,       // accepted, good parity, width != 0
  input  logic [5:0][7:0]      word_centroid,
  input  logic [5:0][1:0]      word_width,
  input  logic [5:0]           word_xparity,

  // stub to the transmitter: sampled by the crossing domain at every capture edge C_m (launch of output slot m beat 0)
  output logic [19:0]          tx_word,

  // configuration (core domain registers in the register file, index 0 = row A, 1 = row B)
  input  logic [1:0][7:0]      cfg_start,        // signed
  input  logic [1:0][7:0]      cfg_width,
  input  logic [1:0][7:0]      cfg_offset,       // signed
  input  logic [1:0][5:0]      cfg_shift,
  input  logic [1:0][1:0]      cfg_zscale,
  input  logic [15:0]          cfg_pt_limit,

  // factor table access from the ring (register file side); the ring access wins the table port
  input  logic                 table_req,        // one-cycle request
  input  logic                 table_write,
  input  logic                 table_row,        // 0 = A (u_factor_a), 1 = B
  input  logic [7:0]           table_index,
  input  logic [15:0]          table_wdata,
  output logic                 table_done,       // one-cycle, a fixed few cycles after table_req; table_rdata valid with it
  output logic [15:0]          table_rdata,

  // one-shot bank error injection
  input  logic                 ecc_inject,       // armed
  input  logic [31:0]          ecc_mask,
  output logic                 ecc_injected,     // one-cycle: the armed mask was used, clear the arm

  // counter increments, per core cycle
  output logic [2:0]           inc_bank_corrected,
  output logic [2:0]           inc_bank_uncorrectable,
  output logic                 inc_seeds_searched,
  output logic [4:0]           inc_seeds_dropped,
  output logic                 inc_stubs_written,
  output logic                 inc_stubs_sent,
  output logic [2:0]           inc_stubs_discarded,
  output logic                 inc_stubs_dropped,

  // banks u_bank0..7 (sram_2p_512x32): port A writes (top writer, scrub, clear), port B reads (search)
  output logic [7:0]           bank_a_men,
  output logic [7:0]           bank_a_wen,
  output logic [7:0][8:0]      bank_a_addr,
  output logic [7:0][31:0]     bank_a_din,
  output logic [7:0]           bank_b_men,
  output logic [7:0][8:0]      bank_b_addr,
  input  logic [7:0][31:0]     bank_b_dout,

  // FIFO u_stub_ram (sram_2p_256x32): port A writes, port B reads
  output logic                 stub_a_men,
  output logic                 stub_a_wen,
  output logic [7:0]           stub_a_addr,
  output logic [31:0]          stub_a_din,
  output logic                 stub_b_men,
  output logic [7:0]           stub_b_addr,
  input  logic [31:0]          stub_b_dout,

  // factor tables u_factor_a, u_factor_b (sram_1p_256x16), index 0 = A
  output logic [1:0]           factor_men,
  output logic [1:0]           factor_wen,
  output logic [1:0][7:0]      factor_addr,
  output logic [1:0][15:0]     factor_din,
  input  logic [1:0][15:0]     factor_dout
);

  localparam int LANES = GROUPS_PER_CYCLE;

  // top clusters into the banks
  logic scrub_write;

  top_writer u_top_writer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .core_phase    (core_phase),
    .slot          (slot),
    .word_valid    (word_valid[1:0]),
    .word_centroid (word_centroid[1:0]),
    .word_width    (word_width[1:0]),
    .word_xparity  (word_xparity[1:0]),
    .ecc_inject    (ecc_inject),
    .ecc_mask      (ecc_mask),
    .ecc_injected  (ecc_injected),
    .bank_men      (bank_a_men),
    .bank_wen      (bank_a_wen),
    .bank_addr     (bank_a_addr),
    .bank_din      (bank_a_din),
    .scrub_write   (scrub_write)
  );

  // seeds
  logic       candidate_valid;
  logic       candidate_row;
  logic [8:0] candidate_seed;
  logic [9:0] candidate_crossing;
  logic       candidate_empty;
  logic [8:0] candidate_low;
  logic [8:0] candidate_high;
  logic       candidate_last;
  logic       candidate_has_odd;
  logic       start;
  logic       drop_valid;
  logic [2:0] drop_slot;

  seed_queue u_seed_queue (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .core_phase         (core_phase),
    .slot               (slot),
    .word_valid         (word_valid[5:2]),
    .word_centroid      (word_centroid[5:2]),
    .word_xparity       (word_xparity[5:2]),
    .cfg_start          (cfg_start),
    .cfg_width          (cfg_width),
    .candidate_valid    (candidate_valid),
    .candidate_row      (candidate_row),
    .candidate_seed     (candidate_seed),
    .candidate_crossing (candidate_crossing),
    .candidate_empty    (candidate_empty),
    .candidate_low      (candidate_low),
    .candidate_high     (candidate_high),
    .candidate_last     (candidate_last),
    .candidate_has_odd  (candidate_has_odd),
    .start              (start),
    .drop_valid         (drop_valid),
    .drop_slot          (drop_slot),
    .inc_seeds_dropped  (inc_seeds_dropped)
  );

  // search
  logic [LANES-1:0][7:0] crossbar_select;
  logic [5:0]       lane_group;
  logic [LANES-1:0] lane_valid;
  logic [10:0]      seed_offset;
  logic [10:0]      shifted_offset;
  logic [8:0]       window_low;
  logic [8:0]       window_high;
  logic [3:0]       window_stamp;
  logic [5:0]       window_shift;
  logic [15:0]      factor;
  logic [1:0]       zscale;
  logic             token_active;
  logic [9:0]       token_crossing;
  logic             token_row;
  logic [8:0]       token_seed;
  logic             token_close;
  logic             token_no_odd;

  search_issue #(
    .LANES (LANES)
  ) u_search_issue (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .chip_rst_n         (chip_rst_n),
    .candidate_valid    (candidate_valid),
    .candidate_row      (candidate_row),
    .candidate_seed     (candidate_seed),
    .candidate_crossing (candidate_crossing),
    .candidate_empty    (candidate_empty),
    .candidate_low      (candidate_low),
    .candidate_high     (candidate_high),
    .candidate_last     (candidate_last),
    .candidate_has_odd  (candidate_has_odd),
    .start              (start),
    .drop_valid         (drop_valid),
    .drop_slot          (drop_slot),
    .cfg_offset         (cfg_offset),
    .cfg_shift          (cfg_shift),
    .cfg_zscale         (cfg_zscale),
    .table_req          (table_req),
    .table_write        (table_write),
    .table_row          (table_row),
    .table_index        (table_index),
    .table_wdata        (table_wdata),
    .table_done         (table_done),
    .table_rdata        (table_rdata),
    .inc_seeds_searched (inc_seeds_searched),
    .bank_men           (bank_b_men),
    .bank_addr          (bank_b_addr),
    .factor_men         (factor_men),
    .factor_wen         (factor_wen),
    .factor_addr        (factor_addr),
    .factor_din         (factor_din),
    .factor_dout        (factor_dout),
    .crossbar_select    (crossbar_select),
    .lane_group         (lane_group),
    .lane_valid         (lane_valid),
    .seed_offset        (seed_offset),
    .shifted_offset     (shifted_offset),
    .window_low         (window_low),
    .window_high        (window_high),
    .window_stamp       (window_stamp),
    .window_shift       (window_shift),
    .factor             (factor),
    .zscale             (zscale),
    .token_active       (token_active),
    .token_crossing     (token_crossing),
    .token_row          (token_row),
    .token_seed         (token_seed),
    .token_close        (token_close),
    .token_no_odd       (token_no_odd)
  );

  // bank reads into the lanes
  logic [LANES-1:0][31:0] lane_code;

  read_crossbar #(
    .LANES (LANES)
  ) u_read_crossbar (
    .clk       (clk),
    .bank_dout (bank_b_dout),
    .select    (crossbar_select),
    .lane_code (lane_code)
  );

  // candidate lanes
  logic [LANES-1:0]       error_corrected;
  logic [LANES-1:0]       error_uncorrectable;
  logic [LANES-1:0]       stub_valid;
  logic [LANES-1:0][15:0] stub_magnitude;
  logic [LANES-1:0][8:0]  stub_top;
  logic [LANES-1:0][1:0]  stub_point;
  logic [LANES-1:0][3:0]  stub_bend;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    cand_lane #(
      .LANE (l)
    ) u_cand_lane (
      .clk                 (clk),
      .rst_n               (core_rst_n),
      .code                (lane_code[l]),
      .lane_valid          (lane_valid[l]),
      .lane_group          (lane_group),
      .seed_offset         (seed_offset),
      .shifted_offset      (shifted_offset),
      .window_low          (window_low),
      .window_high         (window_high),
      .window_stamp        (window_stamp),
      .window_shift        (window_shift),
      .factor              (factor),
      .zscale              (zscale),
      .pt_limit            (cfg_pt_limit),
      .error_corrected     (error_corrected[l]),
      .error_uncorrectable (error_uncorrectable[l]),
      .stub_valid          (stub_valid[l]),
      .stub_magnitude      (stub_magnitude[l]),
      .stub_top            (stub_top[l]),
      .stub_point          (stub_point[l]),
      .stub_bend           (stub_bend[l])
    );
  end

  // bank error counts
  always_comb begin
    inc_bank_corrected = '0;
    inc_bank_uncorrectable = '0;
    for (int l = 0; l < LANES; l++) begin
      inc_bank_corrected = inc_bank_corrected + 3'(error_corrected[l]);
      inc_bank_uncorrectable = inc_bank_uncorrectable + 3'(error_uncorrectable[l]);
    end
  end

  // best two of each crossing
  logic        write_valid;
  logic [29:0] write_word;

  best_two #(
    .LANES (LANES)
  ) u_best_two (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .lane_valid     (stub_valid),
    .lane_magnitude (stub_magnitude),
    .lane_top       (stub_top),
    .lane_point     (stub_point),
    .lane_bend      (stub_bend),
    .token_active   (token_active),
    .token_crossing (token_crossing),
    .token_row      (token_row),
    .token_seed     (token_seed),
    .token_close    (token_close),
    .token_no_odd   (token_no_odd),
    .write_valid    (write_valid),
    .write_word     (write_word)
  );

  // FIFO and reader
  stub_fifo u_stub_fifo (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .core_phase          (core_phase),
    .slot                (slot),
    .xing_run            (xing_run),
    .write_valid         (write_valid),
    .write_word          (write_word),
    .stub_a_men          (stub_a_men),
    .stub_a_wen          (stub_a_wen),
    .stub_a_addr         (stub_a_addr),
    .stub_a_din          (stub_a_din),
    .stub_b_men          (stub_b_men),
    .stub_b_addr         (stub_b_addr),
    .stub_b_dout         (stub_b_dout),
    .tx_word             (tx_word),
    .inc_stubs_written   (inc_stubs_written),
    .inc_stubs_sent      (inc_stubs_sent),
    .inc_stubs_discarded (inc_stubs_discarded),
    .inc_stubs_dropped   (inc_stubs_dropped)
  );

  // assertions hold once a reset has been applied and released
  logic checks_on;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      checks_on <= 1'b0;
    end else begin
      checks_on <= 1'b1;
    end
  end

  // scrub clear of live crossings
  // Ages count back from crossing 2k - 1 of the current slot k. The crossings
  // being written, the queue head and every bank read must be younger than
  // the one whose ring index the scrubber clears.
  logic [5:0] newest_index;
  logic [5:0] scrub_age;
  logic [5:0] live_age;

  assign newest_index = {slot[4:0], 1'b0} - 6'd1;
  assign scrub_age = newest_index - bank_a_addr[0][8:3];

  always_comb begin
    live_age = 6'd1;
    if (candidate_valid && 6'(newest_index - candidate_crossing[5:0]) > live_age) begin
      live_age = newest_index - candidate_crossing[5:0];
    end
    for (int j = 0; j < 8; j++) begin
      if (bank_b_men[j] && 6'(newest_index - bank_b_addr[j][8:3]) > live_age) begin
        live_age = newest_index - bank_b_addr[j][8:3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && $past(checks_on)) begin
      assert (!scrub_write || scrub_age > live_age);
    end
  end

endmodule
