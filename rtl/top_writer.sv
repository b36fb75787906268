module top_writer
  import maesteg_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [2:0]         core_phase,
  input  logic [8:0]         slot,

  input  logic [1:0]         word_valid,
  input  logic [1:0][7:0]    word_centroid,
  input  logic [1:0][1:0]    word_width,
  input  logic [1:0]         word_xparity,

  input  logic               ecc_inject,
  input  logic [31:0]        ecc_mask,
  output logic               ecc_injected,

  output logic [7:0]         bank_men,
  output logic [7:0]         bank_wen,
  output logic [7:0][8:0]    bank_addr,
  output logic [7:0][31:0]   bank_din,
  output logic               scrub_write
);

  logic [1:0]       captured_valid;
  logic [1:0][7:0]  captured_centroid;
  logic [1:0][1:0]  captured_width;
  logic [1:0]       captured_xparity;
  logic [8:0]       captured_slot;

  logic [1:0][9:0]  crossing;
  logic [1:0][2:0]  target_bank;
  logic [1:0][8:0]  target_addr;
  logic [1:0][25:0] entry;
  logic [1:0][31:0] encoded;
  logic [1:0]       inject;
  logic             same_bank;

  logic [31:0]      code_first;
  logic [31:0]      code_second;
  logic [8:0]       addr_first;
  logic [8:0]       addr_second;
  logic [7:0]       write_enable;
  logic [7:0]       select_second;
  logic             write_empty;
  logic [8:0]       empty_addr;
  logic             second_pending;
  logic [2:0]       second_bank;

  logic             clearing;
  logic [8:0]       clear_addr;
  logic [8:0]       scrub_crossing;
  logic [8:0]       scrub_addr;

  // capture at the edge after the capture edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_valid <= '0;
      captured_centroid <= '0;
      captured_width <= '0;
      captured_xparity <= '0;
      captured_slot <= '0;
    end else if (core_phase == 3'd0) begin
      captured_valid <= word_valid;
      captured_centroid <= word_centroid;
      captured_width <= word_width;
      captured_xparity <= word_xparity;
      captured_slot <= slot;
    end
  end

  // bank entries
  for (genvar i = 0; i < 2; i++) begin : g_port
    assign crossing[i] = {captured_slot, 1'b0} - 10'd2 + 10'(captured_xparity[i]);
    assign target_bank[i] = captured_centroid[i][5:3];
    assign target_addr[i] = {crossing[i][5:0], 1'(i), captured_centroid[i][7:6]};
    assign entry[i] = {17'd0, crossing[i][9:6], captured_centroid[i][2:0], captured_width[i]};

    secded_encode u_encode (
      .data (entry[i]),
      .code (encoded[i])
    );
  end

  assign same_bank = captured_valid[0] && captured_valid[1] && (target_bank[0] == target_bank[1]);

  // one-shot injection, top port 0 first
  assign inject[0] = ecc_inject && captured_valid[0];
  assign inject[1] = ecc_inject && captured_valid[1] && !captured_valid[0];

  // clear after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 9'd1;
      if (clear_addr == 9'd511) begin
        clearing <= 1'b0;
      end
    end
  end

  // scrub address
  always_comb begin
    if (core_phase == 3'd5) begin
      scrub_crossing = {slot[7:0], 1'b0};
    end else begin
      scrub_crossing = {slot[7:0], 1'b0} - 9'd1;
    end
  end

  assign scrub_addr = {scrub_crossing[5:0] - 6'd32, scrub_crossing[8:6]};

  // port A schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
      select_second <= '0;
      write_empty <= 1'b0;
      empty_addr <= '0;
      second_pending <= 1'b0;
      second_bank <= '0;
      ecc_injected <= 1'b0;
      scrub_write <= 1'b0;
    end else begin
      write_enable <= '0;
      select_second <= '0;
      write_empty <= 1'b0;
      second_pending <= 1'b0;
      ecc_injected <= 1'b0;
      scrub_write <= 1'b0;
      if (clearing) begin
        write_enable <= '1;
        write_empty <= 1'b1;
        empty_addr <= clear_addr;
      end else if (core_phase == 3'd5 || core_phase == 3'd0) begin
        write_enable <= '1;
        write_empty <= 1'b1;
        empty_addr <= scrub_addr;
        scrub_write <= 1'b1;
      end else if (core_phase == 3'd1) begin
        for (int j = 0; j < 8; j++) begin
          if (captured_valid[0] && target_bank[0] == 3'(j)) begin
            write_enable[j] <= 1'b1;
          end
          if (captured_valid[1] && target_bank[1] == 3'(j) && !same_bank) begin
            write_enable[j] <= 1'b1;
            select_second[j] <= 1'b1;
          end
        end
        second_pending <= same_bank;
        second_bank <= target_bank[1];
        ecc_injected <= ecc_inject && (captured_valid != 2'b00);
      end else if (second_pending) begin
        write_enable[second_bank] <= 1'b1;
        select_second[second_bank] <= 1'b1;
      end
    end
  end

  // codewords of the slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_first <= '0;
      code_second <= '0;
      addr_first <= '0;
      addr_second <= '0;
    end else if (core_phase == 3'd1) begin
      code_first <= encoded[0] ^ (inject[0] ? ecc_mask : 32'd0);
      code_second <= encoded[1] ^ (inject[1] ? ecc_mask : 32'd0);
      addr_first <= target_addr[0];
      addr_second <= target_addr[1];
    end
  end

  // bank port A
  for (genvar j = 0; j < 8; j++) begin : g_bank
    assign bank_men[j] = write_enable[j];
    assign bank_wen[j] = write_enable[j];
    assign bank_addr[j] = write_empty ? empty_addr : (select_second[j] ? addr_second : addr_first);
    assign bank_din[j] = write_empty ? 32'd0 : (select_second[j] ? code_second : code_first);
  end

endmodule
