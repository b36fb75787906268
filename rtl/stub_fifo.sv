module stub_fifo
  import maesteg_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   core_phase,
  input  logic [8:0]   slot,
  input  logic         xing_run,

  // crossing number in bits 29:20, stub in bits 19:0
  input  logic         write_valid,
  input  logic [29:0]  write_word,

  output logic         stub_a_men,
  output logic         stub_a_wen,
  output logic [7:0]   stub_a_addr,
  output logic [31:0]  stub_a_din,
  output logic         stub_b_men,
  output logic [7:0]   stub_b_addr,
  input  logic [31:0]  stub_b_dout,

  output logic [19:0]  tx_word,

  output logic         inc_stubs_written,
  output logic         inc_stubs_sent,
  output logic [2:0]   inc_stubs_discarded,
  output logic         inc_stubs_dropped
);

  localparam int LIVE_SLOTS = STUB_AGE_SLOTS - 1;

  // slot is stable from the capture edge, so a copy taken an edge later serves the reader
  logic [8:0] slot_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_held <= '0;
    end else begin
      slot_held <= slot;
    end
  end

  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic [8:0] read_pointer_after;
  logic [8:0] occupancy;
  logic       full;
  logic       written;
  logic [2:0] write_index;

  // first entry of each recent slot, indexed by slot mod 8
  // a slot too old to be sent gets no record, and the record of slot k is cleared in slot k + 8,
  // so a valid record at index j always belongs to the one slot j mod 8 of the last eight
  logic [7:0]      record_valid;
  logic [7:0][8:0] record_first;
  logic            write_expired;

  assign occupancy = write_pointer - read_pointer;
  assign full = (write_pointer - read_pointer_after) > 9'd255;
  assign written = write_valid && !full;
  assign write_index = write_word[23:21] + 3'd1;

  // port A
  assign stub_a_men = written;
  assign stub_a_wen = written;
  assign stub_a_addr = write_pointer[7:0];
  assign stub_a_din = {2'b00, write_word};

  // a stub of slot k can still be sent in output slot m = slot + 1 while m - k <= 6,
  // with k = x div 2 + 1 for crossing x
  assign write_expired = (slot_held - write_word[29:21]) > 9'(STUB_AGE_SLOTS);

  // oldest live slot with entries, found a cycle before the reader needs it
  logic       record_found;
  logic [8:0] record_pointer;
  logic       early_found;
  logic [8:0] early_first;
  logic       early_write_live;
  logic [8:0] early_write_pointer;

  always_comb begin
    record_found = 1'b0;
    record_pointer = '0;
    for (int i = LIVE_SLOTS - 1; i >= 0; i--) begin
      logic [2:0] index;
      index = slot_held[2:0] - 3'(LIVE_SLOTS) + 3'(i);
      if (record_valid[index]) begin
        record_found = 1'b1;
        record_pointer = record_first[index];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_found <= 1'b0;
      early_first <= '0;
      early_write_live <= 1'b0;
      early_write_pointer <= '0;
    end else if (core_phase == 3'd2) begin
      early_found <= record_found;
      early_first <= record_pointer;
      early_write_live <= written && !write_expired;
      early_write_pointer <= write_pointer;
    end
  end

  // a write at the edge after the search can only add the first live entry
  logic       live_found;
  logic [8:0] live_first;
  logic [8:0] live_distance;
  logic [8:0] target;
  logic       target_live;

  assign live_found = early_found || early_write_live;
  assign live_first = early_found ? early_first : early_write_pointer;
  assign live_distance = live_first - read_pointer;

  always_comb begin
    if (!live_found) begin
      target = write_pointer;
      target_live = 1'b0;
    end else if (live_distance < occupancy) begin
      target = live_first;
      target_live = 1'b1;
    end else begin
      target = read_pointer;
      target_live = (occupancy != 9'd0);
    end
  end

  // reader, prepared in the cycle before core edge C_m - 2
  logic [8:0] read_target;
  logic       read_live;
  logic       late_written;
  logic       late_expired;
  logic       pass;
  logic       send;
  logic [8:0] read_pointer_next;
  logic [8:0] discarded;
  logic       send_flag;
  logic [9:0] discard_backlog;
  logic [9:0] discard_total;
  logic [2:0] discard_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_target <= '0;
      read_live <= 1'b0;
      late_written <= 1'b0;
      late_expired <= 1'b0;
    end else if (core_phase == 3'd3) begin
      read_target <= target;
      read_live <= target_live;
      late_written <= written;
      late_expired <= write_expired;
    end
  end

  // entries written at or before C_m - 2 are seen in this cycle
  assign pass = (core_phase == 3'd4) && xing_run;

  always_comb begin
    if (late_written && late_expired) begin
      send = 1'b0;
      read_pointer_next = write_pointer;
    end else begin
      send = read_live || late_written;
      read_pointer_next = read_target + 9'(send);
    end
  end

  assign discarded = pass ? (read_pointer_next - read_pointer - 9'(send)) : 9'd0;

  // the write in the cycle of a pass already finds the space that the pass frees
  assign read_pointer_after = pass ? read_pointer_next : read_pointer;

  // port B
  assign stub_b_men = pass && send;
  assign stub_b_addr = read_target[7:0];

  // the counter takes at most seven discards a cycle
  assign discard_total = discard_backlog + 10'(discarded);
  assign discard_step = (discard_total > 10'd7) ? 3'd7 : discard_total[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      record_valid <= '0;
      record_first <= '0;
      send_flag <= 1'b0;
      discard_backlog <= '0;
      inc_stubs_written <= 1'b0;
      inc_stubs_sent <= 1'b0;
      inc_stubs_discarded <= '0;
      inc_stubs_dropped <= 1'b0;
    end else begin
      inc_stubs_written <= written;
      inc_stubs_dropped <= write_valid && full;
      inc_stubs_sent <= pass && send;
      inc_stubs_discarded <= discard_step;
      discard_backlog <= discard_total - 10'(discard_step);
      if (pass) begin
        read_pointer <= read_pointer_next;
      end
      if (core_phase == 3'd3) begin
        record_valid[slot_held[2:0]] <= 1'b0;
      end
      if (core_phase == 3'd4) begin
        send_flag <= pass && send;
      end
      if (written) begin
        write_pointer <= write_pointer + 9'd1;
        if (!write_expired && !record_valid[write_index]) begin
          record_valid[write_index] <= 1'b1;
          record_first[write_index] <= write_pointer;
        end
      end
    end
  end

  // The read data goes to the transmitter without a register, so the head
  // read at C_m - 1 leaves at C_m. Keep this path to the macro and one mux.
  assign tx_word = send_flag ? stub_b_dout[19:0] : IDLE_STUB;

  // assertions hold once a reset has been applied and released
  logic checks_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_on <= 1'b0;
    end else begin
      checks_on <= 1'b1;
    end
  end

  // no read of the address being written
  always_ff @(posedge clk) begin
    if (checks_on && $past(checks_on)) begin
      assert (!(stub_a_men && stub_b_men && stub_a_addr == stub_b_addr));
    end
  end

endmodule
