module reg_file (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,          // opens the clock gates for scan shift
  input  logic            request,
  input  logic [7:0]      command_address,
  input  logic            command_write,
  input  logic [15:0]     command_data,
  output logic            acknowledge,
  output logic [15:0]     response_data,
  input  logic [2:0]      core_phase,
  input  logic            accept,
  input  logic [5:0]      word_valid,
  input  logic [5:0]      parity_error,
  output logic            core_reset_request,
  output logic            xing_reset_request,
  output logic            bist_start,
  input  logic            bist_busy,
  input  logic            bist_done,
  input  logic [10:0]     bist_fail,
  output logic [1:0][7:0] cfg_start,
  output logic [1:0][7:0] cfg_width,
  output logic [1:0][7:0] cfg_offset,
  output logic [1:0][5:0] cfg_shift,
  output logic [1:0][1:0] cfg_zscale,
  output logic [15:0]     cfg_pt_limit,
  output logic [5:0]      fe_mask,
  output logic            table_req,
  output logic            table_write,
  output logic            table_row,
  output logic [7:0]      table_index,
  output logic [15:0]     table_wdata,
  input  logic            table_done,
  input  logic [15:0]     table_rdata,
  output logic            ecc_inject,
  output logic [31:0]     ecc_mask,
  input  logic            ecc_injected,
  input  logic [2:0]      inc_bank_corrected,
  input  logic [2:0]      inc_bank_uncorrectable,
  input  logic            inc_seeds_searched,
  input  logic [4:0]      inc_seeds_dropped,
  input  logic            inc_stubs_written,
  input  logic            inc_stubs_sent,
  input  logic [2:0]      inc_stubs_discarded,
  input  logic            inc_stubs_dropped
);

  localparam logic [7:0] IdAddress = 8'h00;
  localparam logic [7:0] ControlAddress = 8'h01;
  localparam logic [7:0] StatusAddress = 8'h02;
  localparam logic [7:0] BistFailAddress = 8'h03;
  localparam logic [7:0] BistPassAddress = 8'h04;
  localparam logic [7:0] FeMaskAddress = 8'h05;
  localparam logic [7:0] RevisionAddress = 8'h06;
  localparam logic [7:0] RowaWindowAddress = 8'h10;
  localparam logic [7:0] RowaGeometryAddress = 8'h11;
  localparam logic [7:0] RowbWindowAddress = 8'h12;
  localparam logic [7:0] RowbGeometryAddress = 8'h13;
  localparam logic [7:0] PtLimitAddress = 8'h14;
  localparam logic [7:0] TableAddressAddress = 8'h18;
  localparam logic [7:0] TableDataAddress = 8'h19;
  localparam logic [7:0] EccMaskLowAddress = 8'h1A;
  localparam logic [7:0] EccMaskHighAddress = 8'h1B;
  localparam logic [7:0] FeParityPortsAddress = 8'h22;
  localparam logic [15:0] ChipId = 16'h5AF1;
  localparam logic [6:0] BaseRevision = 7'h24;
  localparam int Counters = 10;

  logic        request_sync;
  logic        accept_command;
  logic        write_strobe;
  logic        read_strobe;
  logic        table_access;
  logic        table_wait;
  logic        write_control;
  logic        counter_clear;
  logic        slot_start;
  logic [15:0] read_mux;
  logic [10:0] bist_pass;
  logic [8:0]  metal_revision;

  logic [15:0] rowa_window;
  logic [15:0] rowa_geometry;
  logic [15:0] rowb_window;
  logic [15:0] rowb_geometry;
  logic [15:0] ecc_mask_low;
  logic [15:0] ecc_mask_high;
  logic [5:0]  fe_parity_ports;
  logic [2:0]  fe_clusters_increment;
  logic [2:0]  fe_errors_increment;

  logic [Counters-1:0][15:0] counter;
  logic [Counters-1:0][4:0]  increment;

  // ring command, qualified by the synchronized request
  sync_2ff u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign accept_command = request_sync & ~acknowledge & ~table_wait;
  assign write_strobe = accept_command & command_write;
  assign read_strobe = accept_command & ~command_write;
  assign write_control = write_strobe & (command_address == ControlAddress);
  assign counter_clear = write_control & command_data[3];

  // ring accesses skip the tables while the memory test owns them
  assign table_access = accept_command & (command_address == TableDataAddress) & ~bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      table_wait <= 1'b0;
    end else if (table_access) begin
      table_wait <= 1'b1;
    end else if (accept_command) begin
      acknowledge <= 1'b1;
    end else if (table_wait && table_done) begin
      table_wait <= 1'b0;
      acknowledge <= 1'b1;
    end else if (acknowledge && !request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // The response has no reset, so that a chip reset never changes it while
  // the ring may still be taking it.
  always_ff @(posedge clk) begin
    if (read_strobe && !table_access) begin
      response_data <= read_mux;
    end else if (table_wait && table_done && !table_write) begin
      response_data <= table_rdata;
    end
  end

  // factor table port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_req <= 1'b0;
    end else begin
      table_req <= table_access;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_write <= 1'b0;
      table_wdata <= '0;
    end else if (table_access) begin
      table_write <= command_write;
      table_wdata <= command_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_row <= 1'b0;
      table_index <= '0;
    end else if (write_strobe && command_address == TableAddressAddress) begin
      table_row <= command_data[8];
      table_index <= command_data[7:0];
    end else if (write_strobe && command_address == TableDataAddress && bist_busy) begin
      table_index <= table_index + 8'd1;
    end else if (table_wait && table_done && table_write) begin
      table_index <= table_index + 8'd1;
    end
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_request <= 1'b0;
      xing_reset_request <= 1'b0;
    end else if (write_control) begin
      core_reset_request <= command_data[0];
      xing_reset_request <= command_data[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= write_control & command_data[2] & ~bist_busy;
    end
  end

  // a write in the cycle the mask is used arms the next error
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_inject <= 1'b0;
    end else if (write_control) begin
      ecc_inject <= command_data[4];
    end else if (ecc_injected) begin
      ecc_inject <= 1'b0;
    end
  end

  // configuration, clocked only in the cycles of a ring write
  logic config_clock;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write_strobe),
    .test_enable (scan_en),
    .gated_clk   (config_clock)
  );

  always_ff @(posedge config_clock or negedge rst_n) begin
    if (!rst_n) begin
      rowa_window <= '0;
      rowa_geometry <= '0;
      rowb_window <= '0;
      rowb_geometry <= '0;
      cfg_pt_limit <= '0;
      ecc_mask_low <= '0;
      ecc_mask_high <= '0;
    end else begin
      case (command_address)
        RowaWindowAddress: rowa_window <= command_data;
        RowaGeometryAddress: rowa_geometry <= command_data;
        RowbWindowAddress: rowb_window <= command_data;
        RowbGeometryAddress: rowb_geometry <= command_data;
        PtLimitAddress: cfg_pt_limit <= command_data;
        EccMaskLowAddress: ecc_mask_low <= command_data;
        EccMaskHighAddress: ecc_mask_high <= command_data;
        default: ;
      endcase
    end
  end

  // front-end port mask, applied at each slot's capture edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_mask <= '0;
    end else if (write_strobe && command_address == FeMaskAddress) begin
      fe_mask <= command_data[5:0];
    end
  end

  assign cfg_start[0] = rowa_window[7:0];
  assign cfg_width[0] = rowa_window[15:8];
  assign cfg_offset[0] = rowa_geometry[7:0];
  assign cfg_shift[0] = rowa_geometry[13:8];
  assign cfg_zscale[0] = rowa_geometry[15:14];
  assign cfg_start[1] = rowb_window[7:0];
  assign cfg_width[1] = rowb_window[15:8];
  assign cfg_offset[1] = rowb_geometry[7:0];
  assign cfg_shift[1] = rowb_geometry[13:8];
  assign cfg_zscale[1] = rowb_geometry[15:14];
  assign ecc_mask = {ecc_mask_high, ecc_mask_low};

  // front-end events are held for a slot and counted in its first core cycle
  assign slot_start = (core_phase == 3'd0);

  always_comb begin
    fe_clusters_increment = '0;
    fe_errors_increment = '0;
    for (int port = 0; port < 6; port++) begin
      fe_clusters_increment = fe_clusters_increment + {2'd0, word_valid[port]};
      fe_errors_increment = fe_errors_increment + {2'd0, parity_error[port]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_parity_ports <= '0;
    end else if (counter_clear) begin
      fe_parity_ports <= '0;
    end else if (slot_start) begin
      fe_parity_ports <= fe_parity_ports | parity_error;
    end
  end

  // saturating counters, in address order from 0x20 without FE_PARITY_PORTS
  assign increment[0] = slot_start ? {2'd0, fe_clusters_increment} : 5'd0;
  assign increment[1] = slot_start ? {2'd0, fe_errors_increment} : 5'd0;
  assign increment[2] = {2'd0, inc_bank_corrected};
  assign increment[3] = {2'd0, inc_bank_uncorrectable};
  assign increment[4] = {4'd0, inc_seeds_searched};
  assign increment[5] = inc_seeds_dropped;
  assign increment[6] = {4'd0, inc_stubs_written};
  assign increment[7] = {4'd0, inc_stubs_sent};
  assign increment[8] = {2'd0, inc_stubs_discarded};
  assign increment[9] = {4'd0, inc_stubs_dropped};

  // each counter is clocked only in the cycles that change it
  for (genvar i = 0; i < Counters; i++) begin : g_counter
    logic [16:0] sum;
    logic        counter_clock;

    assign sum = {1'b0, counter[i]} + {12'd0, increment[i]};

    clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (counter_clear || increment[i] != 5'd0),
      .test_enable (scan_en),
      .gated_clk   (counter_clock)
    );

    always_ff @(posedge counter_clock or negedge rst_n) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else if (counter_clear) begin
        counter[i] <= '0;
      end else if (sum[16]) begin
        counter[i] <= 16'hFFFF;
      end else begin
        counter[i] <= sum[15:0];
      end
    end
  end

  // read data
  revision_cells u_revision (
    .metal (metal_revision)
  );

  assign bist_pass = bist_done ? ~bist_fail : 11'd0;

  always_comb begin
    case (command_address)
      IdAddress: read_mux = ChipId;
      ControlAddress: read_mux = {11'd0, ecc_inject, 2'd0, xing_reset_request, core_reset_request};
      StatusAddress: read_mux = {12'd0, |bist_fail, bist_done, bist_busy, accept};
      BistFailAddress: read_mux = {5'd0, bist_fail};
      BistPassAddress: read_mux = {5'd0, bist_pass};
      FeMaskAddress: read_mux = {10'd0, fe_mask};
      RevisionAddress: read_mux = {BaseRevision, metal_revision};
      RowaWindowAddress: read_mux = rowa_window;
      RowaGeometryAddress: read_mux = rowa_geometry;
      RowbWindowAddress: read_mux = rowb_window;
      RowbGeometryAddress: read_mux = rowb_geometry;
      PtLimitAddress: read_mux = cfg_pt_limit;
      TableAddressAddress: read_mux = {7'd0, table_row, table_index};
      EccMaskLowAddress: read_mux = ecc_mask_low;
      EccMaskHighAddress: read_mux = ecc_mask_high;
      8'h20: read_mux = counter[0];
      8'h21: read_mux = counter[1];
      FeParityPortsAddress: read_mux = {10'd0, fe_parity_ports};
      8'h23: read_mux = counter[2];
      8'h24: read_mux = counter[3];
      8'h25: read_mux = counter[4];
      8'h26: read_mux = counter[5];
      8'h27: read_mux = counter[6];
      8'h28: read_mux = counter[7];
      8'h29: read_mux = counter[8];
      8'h2A: read_mux = counter[9];
      default: read_mux = '0;
    endcase
  end

  // handshake rules
  // Checked from the second edge with the reset high, because a random start can
  // show the reset high at the first edge, before it has acted.
  // A ring reset can drop the request in the cycle after the command is taken, so acknowledge may
  // rise with the synchronized request already low.
  assert property (@(posedge clk) rst_n && $past(rst_n) && $rose(acknowledge) |-> $past(request_sync) || $past(table_wait));
  assert property (@(posedge clk) rst_n && $past(rst_n) && table_req |-> !bist_busy);

endmodule
