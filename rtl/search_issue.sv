module search_issue
  import maesteg_pkg::*;
#(
  parameter int LANES = GROUPS_PER_CYCLE
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    chip_rst_n,

  // queue head after the drops of the next cycle
  input  logic                    candidate_valid,
  input  logic                    candidate_row,
  input  logic [8:0]              candidate_seed,
  input  logic [9:0]              candidate_crossing,
  input  logic                    candidate_empty,
  input  logic [8:0]              candidate_low,
  input  logic [8:0]              candidate_high,
  input  logic                    candidate_last,
  input  logic                    candidate_has_odd,
  output logic                    start,
  input  logic                    drop_valid,
  input  logic [2:0]              drop_slot,

  input  logic [1:0][7:0]         cfg_offset,
  input  logic [1:0][5:0]         cfg_shift,
  input  logic [1:0][1:0]         cfg_zscale,

  // ring access to the factor tables
  input  logic                    table_req,
  input  logic                    table_write,
  input  logic                    table_row,
  input  logic [7:0]              table_index,
  input  logic [15:0]             table_wdata,
  output logic                    table_done,
  output logic [15:0]             table_rdata,

  output logic                    inc_seeds_searched,

  output logic [7:0]              bank_men,
  output logic [7:0][8:0]         bank_addr,
  output logic [1:0]              factor_men,
  output logic [1:0]              factor_wen,
  output logic [1:0][7:0]         factor_addr,
  output logic [1:0][15:0]        factor_din,
  input  logic [1:0][15:0]        factor_dout,

  // crossbar and first lane stage, two cycles after issue
  output logic [LANES-1:0][7:0]   crossbar_select,
  output logic [5:0]              lane_group,
  output logic [LANES-1:0]        lane_valid,
  output logic [10:0]             seed_offset,
  output logic [10:0]             shifted_offset,

  // second lane stage
  output logic [8:0]              window_low,
  output logic [8:0]              window_high,
  output logic [3:0]              window_stamp,
  output logic [5:0]              window_shift,

  // third lane stage
  output logic [15:0]             factor,
  output logic [1:0]              zscale,

  // reduction stage
  output logic                    token_active,
  output logic [9:0]              token_crossing,
  output logic                    token_row,
  output logic [8:0]              token_seed,
  output logic                    token_close,
  output logic                    token_no_odd
);

  // issue stage
  logic       issue_active;
  logic       issue_first;
  logic       issue_row;
  logic [8:0] issue_seed;
  logic [9:0] issue_crossing;
  logic       issue_empty;
  logic [8:0] issue_low;
  logic [8:0] issue_high;
  logic [5:0] issue_group;
  logic       issue_crossing_last;
  logic       issue_has_odd;
  logic       issue_last;
  logic [LANES-1:0] issue_lanes;

  logic       ring_access;
  logic       ring_write;
  logic       ring_row;
  logic [7:0] ring_index;
  logic [15:0] ring_wdata;

  logic       free_next;
  logic [2:0] issue_slot;
  logic       issue_dropped;
  logic       dropped_so_far;

  assign issue_last = issue_empty || (7'(issue_group) + 7'(LANES) > 7'(issue_high[8:3]));
  assign free_next = !issue_active || issue_last;
  assign issue_slot = issue_crossing[3:1] + 3'd1;

  // the rest of the slot can expire while its last seed is still searched
  assign dropped_so_far = issue_dropped || (issue_active && drop_valid && drop_slot == issue_slot);

  // a ring access takes the table port in the next cycle, so no search starts then
  assign start = free_next && !table_req && candidate_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_first <= 1'b0;
      issue_row <= 1'b0;
      issue_seed <= '0;
      issue_crossing <= '0;
      issue_empty <= 1'b0;
      issue_low <= '0;
      issue_high <= '0;
      issue_group <= '0;
      issue_crossing_last <= 1'b0;
      issue_has_odd <= 1'b0;
      issue_dropped <= 1'b0;
    end else if (start) begin
      issue_active <= 1'b1;
      issue_first <= 1'b1;
      issue_row <= candidate_row;
      issue_seed <= candidate_seed;
      issue_crossing <= candidate_crossing;
      issue_empty <= candidate_empty;
      issue_low <= candidate_low;
      issue_high <= candidate_high;
      issue_group <= candidate_low[8:3];
      issue_crossing_last <= candidate_last;
      issue_has_odd <= candidate_has_odd;
      issue_dropped <= 1'b0;
    end else if (!free_next) begin
      issue_first <= 1'b0;
      issue_dropped <= dropped_so_far;
      issue_group <= issue_group + 6'(LANES);
    end else begin
      issue_active <= 1'b0;
      issue_first <= 1'b0;
    end
  end

  assign inc_seeds_searched = issue_active && issue_first;

  // lanes of this issue cycle
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      issue_lanes[l] = issue_active && !issue_empty && (7'(issue_group) + 7'(l) <= 7'(issue_high[8:3]));
    end
  end

  // bank read addresses
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [2:0] lane;
      logic [3:0] group_row;
      lane = 3'(j) - issue_group[2:0];
      group_row = 4'(issue_group[5:3]) + 4'(3'(j) < issue_group[2:0]);
      bank_men[j] = issue_active && !issue_empty && (int'(lane) < LANES) && ({group_row, 3'(j)} <= 7'(issue_high[8:3]));
      bank_addr[j] = {issue_crossing[5:0], group_row[2:0]};
    end
  end

  // ring access to the tables
  logic       ring_read_1;
  logic       ring_read_2;
  logic       ring_row_1;
  logic       ring_row_2;

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      ring_access <= 1'b0;
      ring_write <= 1'b0;
      ring_row <= 1'b0;
      ring_index <= '0;
      ring_wdata <= '0;
      ring_read_1 <= 1'b0;
      ring_read_2 <= 1'b0;
      ring_row_1 <= 1'b0;
      ring_row_2 <= 1'b0;
    end else begin
      ring_access <= table_req;
      if (table_req) begin
        ring_write <= table_write;
        ring_row <= table_row;
        ring_index <= table_index;
        ring_wdata <= table_wdata;
      end
      ring_read_1 <= ring_access;
      ring_read_2 <= ring_read_1;
      ring_row_1 <= ring_row;
      ring_row_2 <= ring_row_1;
    end
  end

  // factor table ports
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      factor_men[i] = (ring_access && ring_row == 1'(i)) || (issue_active && issue_first && issue_row == 1'(i));
      factor_wen[i] = ring_access && ring_row == 1'(i) && ring_write;
      factor_addr[i] = ring_access ? ring_index : issue_seed[8:1];
      factor_din[i] = ring_wdata;
    end
  end

  // table outputs captured at the pins
  logic [1:0][15:0] factor_capture;

  always_ff @(posedge clk) begin
    factor_capture <= factor_dout;
  end

  assign table_done = ring_read_2;
  assign table_rdata = factor_capture[ring_row_2];

  // stage 1
  logic       stage1_active;
  logic       stage1_first;
  logic       stage1_last;
  logic       stage1_row;
  logic [8:0] stage1_seed;
  logic [9:0] stage1_crossing;
  logic [8:0] stage1_low;
  logic [8:0] stage1_high;
  logic [5:0] stage1_group;
  logic [LANES-1:0] stage1_lanes;
  logic       stage1_crossing_last;
  logic       stage1_has_odd;
  logic       stage1_dropped;
  logic [10:0] stage1_offset;
  logic [5:0] stage1_shift;
  logic [1:0] stage1_zscale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_active <= 1'b0;
      stage1_first <= 1'b0;
      stage1_last <= 1'b0;
      stage1_row <= 1'b0;
      stage1_seed <= '0;
      stage1_crossing <= '0;
      stage1_low <= '0;
      stage1_high <= '0;
      stage1_group <= '0;
      stage1_lanes <= '0;
      stage1_crossing_last <= 1'b0;
      stage1_has_odd <= 1'b0;
      stage1_dropped <= 1'b0;
      stage1_offset <= '0;
      stage1_shift <= '0;
      stage1_zscale <= '0;
    end else begin
      stage1_active <= issue_active;
      stage1_first <= issue_first;
      stage1_last <= issue_last;
      stage1_row <= issue_row;
      stage1_seed <= issue_seed;
      stage1_crossing <= issue_crossing;
      stage1_low <= issue_low;
      stage1_high <= issue_high;
      stage1_group <= issue_group;
      stage1_lanes <= issue_lanes;
      stage1_crossing_last <= issue_crossing_last;
      stage1_has_odd <= issue_has_odd;
      stage1_dropped <= dropped_so_far;
      stage1_offset <= 11'(issue_seed) - 11'(signed'(cfg_offset[issue_row]));
      stage1_shift <= cfg_shift[issue_row];
      stage1_zscale <= cfg_zscale[issue_row];
    end
  end

  // stage 2
  logic       stage2_active;
  logic       stage2_first;
  logic       stage2_last;
  logic       stage2_row;
  logic [8:0] stage2_seed;
  logic [9:0] stage2_crossing;
  logic [8:0] stage2_low;
  logic [8:0] stage2_high;
  logic [5:0] stage2_group;
  logic [LANES-1:0] stage2_lanes;
  logic       stage2_crossing_last;
  logic       stage2_has_odd;
  logic       stage2_dropped;
  logic [10:0] stage2_offset;
  logic [10:0] stage2_shifted;
  logic [5:0] stage2_shift;
  logic [1:0] stage2_zscale;
  logic       drop_valid_previous;
  logic [LANES-1:0][7:0] stage2_select;
  logic [2:0] drop_slot_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_active <= 1'b0;
      stage2_first <= 1'b0;
      stage2_last <= 1'b0;
      stage2_row <= 1'b0;
      stage2_seed <= '0;
      stage2_crossing <= '0;
      stage2_low <= '0;
      stage2_high <= '0;
      stage2_group <= '0;
      stage2_lanes <= '0;
      stage2_crossing_last <= 1'b0;
      stage2_has_odd <= 1'b0;
      stage2_dropped <= 1'b0;
      stage2_offset <= '0;
      stage2_shifted <= '0;
      stage2_shift <= '0;
      stage2_zscale <= '0;
      drop_valid_previous <= 1'b0;
      drop_slot_previous <= '0;
      stage2_select <= '0;
    end else begin
      stage2_active <= stage1_active;
      stage2_first <= stage1_first;
      stage2_last <= stage1_last;
      stage2_row <= stage1_row;
      stage2_seed <= stage1_seed;
      stage2_crossing <= stage1_crossing;
      stage2_low <= stage1_low;
      stage2_high <= stage1_high;
      stage2_group <= stage1_group;
      stage2_lanes <= stage1_lanes;
      stage2_crossing_last <= stage1_crossing_last;
      stage2_has_odd <= stage1_has_odd;
      stage2_dropped <= stage1_dropped;
      stage2_offset <= stage1_offset;
      stage2_shifted <= stage1_offset - 11'(stage1_shift);
      stage2_shift <= stage1_shift;
      stage2_zscale <= stage1_zscale;
      drop_valid_previous <= drop_valid;
      drop_slot_previous <= drop_slot;
      for (int l = 0; l < LANES; l++) begin
        stage2_select[l] <= 8'b1 << (stage1_group[2:0] + 3'(l));
      end
    end
  end

  // one-hot selects, a set per lane, keep the crossbar shallow and its select fanout low
  assign crossbar_select = stage2_select;
  assign lane_group = stage2_group;
  assign lane_valid = stage2_lanes;
  assign seed_offset = stage2_offset;
  assign shifted_offset = stage2_shifted;

  // crossing close
  // the seed behind the last searched one of a crossing starts or is dropped within two cycles of its last issue cycle
  logic [2:0] stage2_slot;
  logic [9:0] stage2_odd_crossing;
  logic       slot_dropped;
  logic       same_started;
  logic       odd_started;
  logic       close;
  logic       no_odd;

  assign stage2_slot = stage2_crossing[3:1] + 3'd1;
  assign stage2_odd_crossing = {stage2_crossing[9:1], 1'b1};
  assign slot_dropped = stage2_dropped || (drop_valid && drop_slot == stage2_slot) || (drop_valid_previous && drop_slot_previous == stage2_slot);
  assign same_started = (stage1_active && stage1_first && stage1_crossing == stage2_crossing) || (issue_active && issue_first && issue_crossing == stage2_crossing);
  assign odd_started = (stage1_active && stage1_first && stage1_crossing == stage2_odd_crossing) || (issue_active && issue_first && issue_crossing == stage2_odd_crossing);
  assign close = stage2_active && stage2_last && (stage2_crossing_last || (slot_dropped && !same_started));
  assign no_odd = !stage2_has_odd || (slot_dropped && !odd_started);

  // assertions hold once a reset has been applied and released
  logic checks_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_on <= 1'b0;
    end else begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && $past(checks_on)) begin
      // the fate of the seeds behind a last issue cycle is known two cycles later
      assert (!(stage2_active && stage2_last && !stage2_crossing_last) || same_started || slot_dropped);
      assert (!(stage2_active && stage2_last && stage2_crossing_last && !stage2_crossing[0] && stage2_has_odd) || odd_started || slot_dropped);

      // a ring access never meets the factor read of a search
      assert (!(ring_access && issue_active && issue_first));
    end
  end

  // stage 3
  logic       stage3_active;
  logic       stage3_row;
  logic [8:0] stage3_seed;
  logic [9:0] stage3_crossing;
  logic       stage3_close;
  logic       stage3_no_odd;
  logic [8:0] stage3_low;
  logic [8:0] stage3_high;
  logic [5:0] stage3_shift;
  logic [1:0] stage3_zscale;
  logic [15:0] stage3_factor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_active <= 1'b0;
      stage3_row <= 1'b0;
      stage3_seed <= '0;
      stage3_crossing <= '0;
      stage3_close <= 1'b0;
      stage3_no_odd <= 1'b0;
      stage3_low <= '0;
      stage3_high <= '0;
      stage3_shift <= '0;
      stage3_zscale <= '0;
      stage3_factor <= '0;
    end else begin
      stage3_active <= stage2_active;
      stage3_row <= stage2_row;
      stage3_seed <= stage2_seed;
      stage3_crossing <= stage2_crossing;
      stage3_close <= close;
      stage3_no_odd <= no_odd;
      stage3_low <= stage2_low;
      stage3_high <= stage2_high;
      stage3_shift <= stage2_shift;
      stage3_zscale <= stage2_zscale;
      if (stage2_active && stage2_first) begin
        stage3_factor <= factor_capture[stage2_row];
      end
    end
  end

  assign window_low = stage3_low;
  assign window_high = stage3_high;
  assign window_stamp = stage3_crossing[9:6];
  assign window_shift = stage3_shift;

  // stage 4
  logic       stage4_active;
  logic       stage4_row;
  logic [8:0] stage4_seed;
  logic [9:0] stage4_crossing;
  logic       stage4_close;
  logic       stage4_no_odd;
  logic [1:0] stage4_zscale;
  logic [15:0] stage4_factor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_active <= 1'b0;
      stage4_row <= 1'b0;
      stage4_seed <= '0;
      stage4_crossing <= '0;
      stage4_close <= 1'b0;
      stage4_no_odd <= 1'b0;
      stage4_zscale <= '0;
      stage4_factor <= '0;
    end else begin
      stage4_active <= stage3_active;
      stage4_row <= stage3_row;
      stage4_seed <= stage3_seed;
      stage4_crossing <= stage3_crossing;
      stage4_close <= stage3_close;
      stage4_no_odd <= stage3_no_odd;
      stage4_zscale <= stage3_zscale;
      stage4_factor <= stage3_factor;
    end
  end

  assign factor = stage4_factor;
  assign zscale = stage4_zscale;

  // stages 5 and 6
  logic       stage5_active;
  logic       stage5_row;
  logic [8:0] stage5_seed;
  logic [9:0] stage5_crossing;
  logic       stage5_close;
  logic       stage5_no_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage5_active <= 1'b0;
      stage5_row <= 1'b0;
      stage5_seed <= '0;
      stage5_crossing <= '0;
      stage5_close <= 1'b0;
      stage5_no_odd <= 1'b0;
      token_active <= 1'b0;
      token_row <= 1'b0;
      token_seed <= '0;
      token_crossing <= '0;
      token_close <= 1'b0;
      token_no_odd <= 1'b0;
    end else begin
      stage5_active <= stage4_active;
      stage5_row <= stage4_row;
      stage5_seed <= stage4_seed;
      stage5_crossing <= stage4_crossing;
      stage5_close <= stage4_close;
      stage5_no_odd <= stage4_no_odd;
      token_active <= stage5_active;
      token_row <= stage5_row;
      token_seed <= stage5_seed;
      token_crossing <= stage5_crossing;
      token_close <= stage5_close;
      token_no_odd <= stage5_no_odd;
    end
  end

endmodule
