module maesteg_core (
  input  logic       clk_core,
  input  logic       clk_xing,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       ring_rst_n,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic       ring_in,
  input  logic [5:0] fe_top0_data,
  input  logic [5:0] fe_top1_data,
  input  logic [5:0] fe_rowa0_data,
  input  logic [5:0] fe_rowa1_data,
  input  logic [5:0] fe_rowb0_data,
  input  logic [5:0] fe_rowb1_data,
  output logic [9:0] stub_data,
  output logic       ring_out
);

  // clocks and resets
  logic xing_clock;
  logic ring_clock;
  logic bist_clock;
  logic chip_rst_n;
  logic core_rst_n;
  logic ring_reset_n;
  logic link_reset_n;
  logic chip_reset_n;
  logic core_reset_n;

  // slot timing
  logic       xing_run;
  logic       capture;
  logic       accept;
  logic [8:0] slot;
  logic [2:0] core_phase;

  // front end and stubs
  logic [5:0]      word_valid;
  logic [5:0][7:0] word_centroid;
  logic [5:0][1:0] word_width;
  logic [5:0]      word_xparity;
  logic [5:0]      parity_error;
  logic [19:0]     tx_word;

  // ring commands
  logic        request;
  logic [7:0]  command_address;
  logic        command_write;
  logic [15:0] command_data;
  logic        acknowledge;
  logic [15:0] response_data;

  // registers
  logic            core_reset_request;
  logic            xing_reset_request;
  logic            bist_start;
  logic [1:0][7:0] cfg_start;
  logic [1:0][7:0] cfg_width;
  logic [1:0][7:0] cfg_offset;
  logic [1:0][5:0] cfg_shift;
  logic [1:0][1:0] cfg_zscale;
  logic [15:0]     cfg_pt_limit;
  logic [5:0]      fe_mask;
  logic            table_req;
  logic            table_write;
  logic            table_row;
  logic [7:0]      table_index;
  logic [15:0]     table_wdata;
  logic            table_done;
  logic [15:0]     table_rdata;
  logic            ecc_inject;
  logic [31:0]     ecc_mask;
  logic            ecc_injected;
  logic [2:0]      inc_bank_corrected;
  logic [2:0]      inc_bank_uncorrectable;
  logic            inc_seeds_searched;
  logic [4:0]      inc_seeds_dropped;
  logic            inc_stubs_written;
  logic            inc_stubs_sent;
  logic [2:0]      inc_stubs_discarded;
  logic            inc_stubs_dropped;

  // memory test
  logic        bist_clock_enable;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_hold;
  logic        bist_select;
  logic [10:0] bist_fail;
  logic [8:0]  bist_address;
  logic        bist_data;
  logic [7:0][1:0] bank_port_men;
  logic [7:0][1:0] bank_port_wen;
  logic [7:0][1:0] bank_port_ren;
  logic [7:0][8:0] bank_port_address;
  logic [7:0]      bank_port_data;
  logic [1:0]      stub_port_men;
  logic [1:0]      stub_port_wen;
  logic [1:0]      stub_port_ren;
  logic [7:0]      stub_port_address;
  logic            stub_port_data;
  logic [1:0]      factor_port_men;
  logic [1:0]      factor_port_wen;
  logic [1:0]      factor_port_ren;
  logic [1:0][7:0] factor_port_address;
  logic [1:0]      factor_port_data;
  logic        bist_bank_a_men;
  logic        bist_bank_a_wen;
  logic        bist_bank_a_ren;
  logic        bist_bank_b_men;
  logic        bist_bank_b_wen;
  logic        bist_bank_b_ren;
  logic        bist_small_a_men;
  logic        bist_small_a_wen;
  logic        bist_small_a_ren;
  logic        bist_small_b_men;
  logic        bist_small_b_wen;
  logic        bist_small_b_ren;
  logic        compare_clear;
  logic        read_port;
  logic        expected;
  logic        bank_check_a;
  logic        bank_check_b;
  logic        small_check_a;
  logic        small_check_b;

  // memory ports
  logic [7:0]       bank_a_men;
  logic [7:0]       bank_a_wen;
  logic [7:0][8:0]  bank_a_addr;
  logic [7:0][31:0] bank_a_din;
  logic [7:0][31:0] bank_a_dout;
  logic [7:0]       bank_b_men;
  logic [7:0][8:0]  bank_b_addr;
  logic [7:0][31:0] bank_b_dout;
  logic             stub_a_men;
  logic             stub_a_wen;
  logic [7:0]       stub_a_addr;
  logic [31:0]      stub_a_din;
  logic [31:0]      stub_a_dout;
  logic             stub_b_men;
  logic [7:0]       stub_b_addr;
  logic [31:0]      stub_b_dout;
  logic [1:0]       factor_men;
  logic [1:0]       factor_wen;
  logic [1:0][7:0]  factor_addr;
  logic [1:0][15:0] factor_din;
  logic [1:0][15:0] factor_dout;

  clock_reset u_clock_reset (
    .clk_core          (clk_core),
    .clk_xing          (clk_xing),
    .ring_clk          (ring_clk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .rst_n             (rst_n),
    .ring_rst_n        (ring_rst_n),
    .chip_reset_n      (chip_reset_n),
    .core_reset_n      (core_reset_n),
    .bist_clock_enable (bist_clock_enable),
    .xing_clock        (xing_clock),
    .ring_clock        (ring_clock),
    .bist_clock        (bist_clock),
    .chip_rst_n        (chip_rst_n),
    .core_rst_n        (core_rst_n),
    .ring_reset_n      (ring_reset_n),
    .link_reset_n      (link_reset_n)
  );

  slot_timer u_slot_timer (
    .clk                (xing_clock),
    .core_clk           (clk_core),
    .rst_n              (rst_n),
    .chip_rst_n         (chip_rst_n),
    .core_reset_request (core_reset_request),
    .xing_reset_request (xing_reset_request),
    .bist_hold          (bist_hold),
    .chip_reset_n       (chip_reset_n),
    .core_reset_n       (core_reset_n),
    .xing_run           (xing_run),
    .capture            (capture),
    .accept             (accept),
    .slot               (slot),
    .core_phase         (core_phase)
  );

  // front-end receivers
  fe_rx u_fe_rx_top0 (
    .clk           (xing_clock),
    .rst_n         (chip_rst_n),
    .capture       (capture),
    .accept        (accept),
    .mask          (fe_mask[0]),
    .data          (fe_top0_data),
    .word_valid    (word_valid[0]),
    .word_centroid (word_centroid[0]),
    .word_width    (word_width[0]),
    .word_xparity  (word_xparity[0]),
    .parity_error  (parity_error[0])
  );

  fe_rx u_fe_rx_top1 (
    .clk           (xing_clock),
    .rst_n         (chip_rst_n),
    .capture       (capture),
    .accept        (accept),
    .mask          (fe_mask[1]),
    .data          (fe_top1_data),
    .word_valid    (word_valid[1]),
    .word_centroid (word_centroid[1]),
    .word_width    (word_width[1]),
    .word_xparity  (word_xparity[1]),
    .parity_error  (parity_error[1])
  );

  fe_rx u_fe_rx_rowa0 (
    .clk           (xing_clock),
    .rst_n         (chip_rst_n),
    .capture       (capture),
    .accept        (accept),
    .mask          (fe_mask[2]),
    .data          (fe_rowa0_data),
    .word_valid    (word_valid[2]),
    .word_centroid (word_centroid[2]),
    .word_width    (word_width[2]),
    .word_xparity  (word_xparity[2]),
    .parity_error  (parity_error[2])
  );

  fe_rx u_fe_rx_rowa1 (
    .clk           (xing_clock),
    .rst_n         (chip_rst_n),
    .capture       (capture),
    .accept        (accept),
    .mask          (fe_mask[3]),
    .data          (fe_rowa1_data),
    .word_valid    (word_valid[3]),
    .word_centroid (word_centroid[3]),
    .word_width    (word_width[3]),
    .word_xparity  (word_xparity[3]),
    .parity_error  (parity_error[3])
  );

  fe_rx u_fe_rx_rowb0 (
    .clk           (xing_clock),
    .rst_n         (chip_rst_n),
    .capture       (capture),
    .accept        (accept),
    .mask          (fe_mask[4]),
    .data          (fe_rowb0_data),
    .word_valid    (word_valid[4]),
    .word_centroid (word_centroid[4]),
    .word_width    (word_width[4]),
    .word_xparity  (word_xparity[4]),
    .parity_error  (parity_error[4])
  );

  fe_rx u_fe_rx_rowb1 (
    .clk           (xing_clock),
    .rst_n         (chip_rst_n),
    .capture       (capture),
    .accept        (accept),
    .mask          (fe_mask[5]),
    .data          (fe_rowb1_data),
    .word_valid    (word_valid[5]),
    .word_centroid (word_centroid[5]),
    .word_width    (word_width[5]),
    .word_xparity  (word_xparity[5]),
    .parity_error  (parity_error[5])
  );

  stub_tx u_stub_tx (
    .clk       (xing_clock),
    .rst_n     (rst_n),
    .capture   (capture),
    .run       (xing_run),
    .tx_word   (tx_word),
    .stub_data (stub_data)
  );

  ring_if u_ring_if (
    .clk             (ring_clock),
    .rst_n           (ring_reset_n),
    .link_rst_n      (link_reset_n),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .request         (request),
    .command_address (command_address),
    .command_write   (command_write),
    .command_data    (command_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data)
  );

  reg_file u_reg_file (
    .clk                    (clk_core),
    .rst_n                  (chip_rst_n),
    .scan_en                (scan_en),
    .request                (request),
    .command_address        (command_address),
    .command_write          (command_write),
    .command_data           (command_data),
    .acknowledge            (acknowledge),
    .response_data          (response_data),
    .core_phase             (core_phase),
    .accept                 (accept),
    .word_valid             (word_valid),
    .parity_error           (parity_error),
    .core_reset_request     (core_reset_request),
    .xing_reset_request     (xing_reset_request),
    .bist_start             (bist_start),
    .bist_busy              (bist_busy),
    .bist_done              (bist_done),
    .bist_fail              (bist_fail),
    .cfg_start              (cfg_start),
    .cfg_width              (cfg_width),
    .cfg_offset             (cfg_offset),
    .cfg_shift              (cfg_shift),
    .cfg_zscale             (cfg_zscale),
    .cfg_pt_limit           (cfg_pt_limit),
    .fe_mask                (fe_mask),
    .table_req              (table_req),
    .table_write            (table_write),
    .table_row              (table_row),
    .table_index            (table_index),
    .table_wdata            (table_wdata),
    .table_done             (table_done),
    .table_rdata            (table_rdata),
    .ecc_inject             (ecc_inject),
    .ecc_mask               (ecc_mask),
    .ecc_injected           (ecc_injected),
    .inc_bank_corrected     (inc_bank_corrected),
    .inc_bank_uncorrectable (inc_bank_uncorrectable),
    .inc_seeds_searched     (inc_seeds_searched),
    .inc_seeds_dropped      (inc_seeds_dropped),
    .inc_stubs_written      (inc_stubs_written),
    .inc_stubs_sent         (inc_stubs_sent),
    .inc_stubs_discarded    (inc_stubs_discarded),
    .inc_stubs_dropped      (inc_stubs_dropped)
  );

  datapath u_datapath (
    .clk                    (clk_core),
    .scan_en                (scan_en),
    .chip_rst_n             (chip_rst_n),
    .core_rst_n             (core_rst_n),
    .core_phase             (core_phase),
    .slot                   (slot),
    .xing_run               (xing_run),
    .word_valid             (word_valid),
    .word_centroid          (word_centroid),
    .word_width             (word_width),
    .word_xparity           (word_xparity),
    .tx_word                (tx_word),
    .cfg_start              (cfg_start),
    .cfg_width              (cfg_width),
    .cfg_offset             (cfg_offset),
    .cfg_shift              (cfg_shift),
    .cfg_zscale             (cfg_zscale),
    .cfg_pt_limit           (cfg_pt_limit),
    .table_req              (table_req),
    .table_write            (table_write),
    .table_row              (table_row),
    .table_index            (table_index),
    .table_wdata            (table_wdata),
    .table_done             (table_done),
    .table_rdata            (table_rdata),
    .ecc_inject             (ecc_inject),
    .ecc_mask               (ecc_mask),
    .ecc_injected           (ecc_injected),
    .inc_bank_corrected     (inc_bank_corrected),
    .inc_bank_uncorrectable (inc_bank_uncorrectable),
    .inc_seeds_searched     (inc_seeds_searched),
    .inc_seeds_dropped      (inc_seeds_dropped),
    .inc_stubs_written      (inc_stubs_written),
    .inc_stubs_sent         (inc_stubs_sent),
    .inc_stubs_discarded    (inc_stubs_discarded),
    .inc_stubs_dropped      (inc_stubs_dropped),
    .bank_a_men             (bank_a_men),
    .bank_a_wen             (bank_a_wen),
    .bank_a_addr            (bank_a_addr),
    .bank_a_din             (bank_a_din),
    .bank_b_men             (bank_b_men),
    .bank_b_addr            (bank_b_addr),
    .bank_b_dout            (bank_b_dout),
    .stub_a_men             (stub_a_men),
    .stub_a_wen             (stub_a_wen),
    .stub_a_addr            (stub_a_addr),
    .stub_a_din             (stub_a_din),
    .stub_b_men             (stub_b_men),
    .stub_b_addr            (stub_b_addr),
    .stub_b_dout            (stub_b_dout),
    .factor_men             (factor_men),
    .factor_wen             (factor_wen),
    .factor_addr            (factor_addr),
    .factor_din             (factor_din),
    .factor_dout            (factor_dout)
  );

  // memory test
  mbist u_mbist (
    .clk           (bist_clock),
    .rst_n         (chip_rst_n),
    .start         (bist_start),
    .core_run      (core_reset_n),
    .clock_enable  (bist_clock_enable),
    .busy          (bist_busy),
    .done          (bist_done),
    .core_hold     (bist_hold),
    .bist_select   (bist_select),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bank_a_men    (bist_bank_a_men),
    .bank_a_wen    (bist_bank_a_wen),
    .bank_a_ren    (bist_bank_a_ren),
    .bank_b_men    (bist_bank_b_men),
    .bank_b_wen    (bist_bank_b_wen),
    .bank_b_ren    (bist_bank_b_ren),
    .small_a_men   (bist_small_a_men),
    .small_a_wen   (bist_small_a_wen),
    .small_a_ren   (bist_small_a_ren),
    .small_b_men   (bist_small_b_men),
    .small_b_wen   (bist_small_b_wen),
    .small_b_ren   (bist_small_b_ren),
    .compare_clear (compare_clear),
    .read_port     (read_port),
    .expected      (expected),
    .bank_check_a  (bank_check_a),
    .bank_check_b  (bank_check_b),
    .small_check_a (small_check_a),
    .small_check_b (small_check_b)
  );

  // comparators, one beside each macro
  bist_compare #(
    .WIDTH (32),
    .PORTS (2)
  ) u_cmp_bank0 (
    .clk         (bist_clock),
    .rst_n       (chip_rst_n),
    .clear       (compare_clear),
    .port_select (read_port),
    .expected    (expected),
    .check       ({bank_check_b, bank_check_a}),
    .data        ({bank_b_dout[0], bank_a_dout[0]}),
    .fail        (bist_fail[0])
  );

  bist_compare #(
    .WIDTH (32),
    .PORTS (2)
  ) u_cmp_bank1 (
    .clk         (bist_clock),
    .rst_n       (chip_rst_n),
    .clear       (compare_clear),
    .port_select (read_port),
    .expected    (expected),
    .check       ({bank_check_b, bank_check_a}),
    .data        ({bank_b_dout[1], bank_a_dout[1]}),
    .fail        (bist_fail[1])
  );

  bist_compare #(
    .WIDTH (32),
    .PORTS (2)
  ) u_cmp_bank2 (
    .clk         (bist_clock),
    .rst_n       (chip_rst_n),
    .clear       (compare_clear),
    .port_select (read_port),
    .expected    (expected),
    .check       ({bank_check_b, bank_check_a}),
    .data        ({bank_b_dout[2], bank_a_dout[2]}),
    .fail        (bist_fail[2])
  );

  bist_compare #(
    .WIDTH (32),
    .PORTS (2)
  ) u_cmp_bank3 (
    .clk         (bist_clock),
    .rst_n       (chip_rst_n),
    .clear       (compare_clear),
    .port_select (read_port),
    .expected    (expected),
    .check       ({bank_check_b, bank_check_a}),
    .data        ({bank_b_dout[3], bank_a_dout[3]}),
    .fail        (bist_fail[3])
  );

  bist_compare #(
    .WIDTH (32),
    .PORTS (2)
  ) u_cmp_bank4 (
    .clk         (bist_clock),
    .rst_n       (chip_rst_n),
    .clear       (compare_clear),
    .port_select (read_port),
    .expected    (expected),
    .check       ({bank_check_b, bank_check_a}),
    .data        ({bank_b_dout[4], bank_a_dout[4]}),
    .fail        (bist_fail[4])
  );

  bist_compare #(
    .WIDTH (32),
    .PORTS (2)
  ) u_cmp_bank5 (
    .clk         (bist_clock),
    .rst_n       (chip_rst_n),
    .clear       (compare_clear),
    .port_select (read_port),
    .expected    (expected),
    .check       ({bank_check_b, bank_check_a}),
    .data        ({bank_b_dout[5], bank_a_dout[5]}),
    .fail        (bist_fail[5])
  );

  bist_compare #(
    .WIDTH (32),
    .PORTS (2)
  ) u_cmp_bank6 (
    .clk         (bist_clock),
    .rst_n       (chip_rst_n),
    .clear       (compare_clear),
    .port_select (read_port),
    .expected    (expected),
    .check       ({bank_check_b, bank_check_a}),
    .data        ({bank_b_dout[6], bank_a_dout[6]}),
    .fail        (bist_fail[6])
  );

  bist_compare #(
    .WIDTH (32),
    .PORTS (2)
  ) u_cmp_bank7 (
    .clk         (bist_clock),
    .rst_n       (chip_rst_n),
    .clear       (compare_clear),
    .port_select (read_port),
    .expected    (expected),
    .check       ({bank_check_b, bank_check_a}),
    .data        ({bank_b_dout[7], bank_a_dout[7]}),
    .fail        (bist_fail[7])
  );

  bist_compare #(
    .WIDTH (32),
    .PORTS (2)
  ) u_cmp_stub_ram (
    .clk         (bist_clock),
    .rst_n       (chip_rst_n),
    .clear       (compare_clear),
    .port_select (read_port),
    .expected    (expected),
    .check       ({small_check_b, small_check_a}),
    .data        ({stub_b_dout, stub_a_dout}),
    .fail        (bist_fail[8])
  );

  bist_compare #(
    .WIDTH (16),
    .PORTS (1)
  ) u_cmp_factor_a (
    .clk         (bist_clock),
    .rst_n       (chip_rst_n),
    .clear       (compare_clear),
    .port_select (1'b0),
    .expected    (expected),
    .check       (small_check_a),
    .data        (factor_dout[0]),
    .fail        (bist_fail[9])
  );

  bist_compare #(
    .WIDTH (16),
    .PORTS (1)
  ) u_cmp_factor_b (
    .clk         (bist_clock),
    .rst_n       (chip_rst_n),
    .clear       (compare_clear),
    .port_select (1'b0),
    .expected    (expected),
    .check       (small_check_a),
    .data        (factor_dout[1]),
    .fail        (bist_fail[10])
  );

  // top cluster banks: the datapath writes on port A and reads on port B
  bist_port #(
    .ADDRESS_WIDTH (9),
    .PORTS         (2)
  ) u_port_bank0 (
    .clk           (bist_clock),
    .rst_n         (chip_rst_n),
    .men           ({bist_bank_b_men, bist_bank_a_men}),
    .wen           ({bist_bank_b_wen, bist_bank_a_wen}),
    .ren           ({bist_bank_b_ren, bist_bank_a_ren}),
    .address       (bist_address),
    .data          (bist_data),
    .macro_men     (bank_port_men[0]),
    .macro_wen     (bank_port_wen[0]),
    .macro_ren     (bank_port_ren[0]),
    .macro_address (bank_port_address[0]),
    .macro_data    (bank_port_data[0])
  );

  sram_2p_512x32 u_bank0 (
    .clk         (clk_core),
    .bist_en     (bist_select),
    .a_men       (bank_a_men[0]),
    .a_wen       (bank_a_wen[0]),
    .a_ren       (1'b0),
    .a_addr      (bank_a_addr[0]),
    .a_din       (bank_a_din[0]),
    .a_dout      (bank_a_dout[0]),
    .b_men       (bank_b_men[0]),
    .b_wen       (1'b0),
    .b_ren       (bank_b_men[0]),
    .b_addr      (bank_b_addr[0]),
    .b_din       ('0),
    .b_dout      (bank_b_dout[0]),
    .bist_a_men  (bank_port_men[0][0]),
    .bist_a_wen  (bank_port_wen[0][0]),
    .bist_a_ren  (bank_port_ren[0][0]),
    .bist_a_addr (bank_port_address[0]),
    .bist_a_din  ({32{bank_port_data[0]}}),
    .bist_b_men  (bank_port_men[0][1]),
    .bist_b_wen  (bank_port_wen[0][1]),
    .bist_b_ren  (bank_port_ren[0][1]),
    .bist_b_addr (bank_port_address[0]),
    .bist_b_din  ({32{bank_port_data[0]}})
  );

  bist_port #(
    .ADDRESS_WIDTH (9),
    .PORTS         (2)
  ) u_port_bank1 (
    .clk           (bist_clock),
    .rst_n         (chip_rst_n),
    .men           ({bist_bank_b_men, bist_bank_a_men}),
    .wen           ({bist_bank_b_wen, bist_bank_a_wen}),
    .ren           ({bist_bank_b_ren, bist_bank_a_ren}),
    .address       (bist_address),
    .data          (bist_data),
    .macro_men     (bank_port_men[1]),
    .macro_wen     (bank_port_wen[1]),
    .macro_ren     (bank_port_ren[1]),
    .macro_address (bank_port_address[1]),
    .macro_data    (bank_port_data[1])
  );

  sram_2p_512x32 u_bank1 (
    .clk         (clk_core),
    .bist_en     (bist_select),
    .a_men       (bank_a_men[1]),
    .a_wen       (bank_a_wen[1]),
    .a_ren       (1'b0),
    .a_addr      (bank_a_addr[1]),
    .a_din       (bank_a_din[1]),
    .a_dout      (bank_a_dout[1]),
    .b_men       (bank_b_men[1]),
    .b_wen       (1'b0),
    .b_ren       (bank_b_men[1]),
    .b_addr      (bank_b_addr[1]),
    .b_din       ('0),
    .b_dout      (bank_b_dout[1]),
    .bist_a_men  (bank_port_men[1][0]),
    .bist_a_wen  (bank_port_wen[1][0]),
    .bist_a_ren  (bank_port_ren[1][0]),
    .bist_a_addr (bank_port_address[1]),
    .bist_a_din  ({32{bank_port_data[1]}}),
    .bist_b_men  (bank_port_men[1][1]),
    .bist_b_wen  (bank_port_wen[1][1]),
    .bist_b_ren  (bank_port_ren[1][1]),
    .bist_b_addr (bank_port_address[1]),
    .bist_b_din  ({32{bank_port_data[1]}})
  );

  bist_port #(
    .ADDRESS_WIDTH (9),
    .PORTS         (2)
  ) u_port_bank2 (
    .clk           (bist_clock),
    .rst_n         (chip_rst_n),
    .men           ({bist_bank_b_men, bist_bank_a_men}),
    .wen           ({bist_bank_b_wen, bist_bank_a_wen}),
    .ren           ({bist_bank_b_ren, bist_bank_a_ren}),
    .address       (bist_address),
    .data          (bist_data),
    .macro_men     (bank_port_men[2]),
    .macro_wen     (bank_port_wen[2]),
    .macro_ren     (bank_port_ren[2]),
    .macro_address (bank_port_address[2]),
    .macro_data    (bank_port_data[2])
  );

  sram_2p_512x32 u_bank2 (
    .clk         (clk_core),
    .bist_en     (bist_select),
    .a_men       (bank_a_men[2]),
    .a_wen       (bank_a_wen[2]),
    .a_ren       (1'b0),
    .a_addr      (bank_a_addr[2]),
    .a_din       (bank_a_din[2]),
    .a_dout      (bank_a_dout[2]),
    .b_men       (bank_b_men[2]),
    .b_wen       (1'b0),
    .b_ren       (bank_b_men[2]),
    .b_addr      (bank_b_addr[2]),
    .b_din       ('0),
    .b_dout      (bank_b_dout[2]),
    .bist_a_men  (bank_port_men[2][0]),
    .bist_a_wen  (bank_port_wen[2][0]),
    .bist_a_ren  (bank_port_ren[2][0]),
    .bist_a_addr (bank_port_address[2]),
    .bist_a_din  ({32{bank_port_data[2]}}),
    .bist_b_men  (bank_port_men[2][1]),
    .bist_b_wen  (bank_port_wen[2][1]),
    .bist_b_ren  (bank_port_ren[2][1]),
    .bist_b_addr (bank_port_address[2]),
    .bist_b_din  ({32{bank_port_data[2]}})
  );

  bist_port #(
    .ADDRESS_WIDTH (9),
    .PORTS         (2)
  ) u_port_bank3 (
    .clk           (bist_clock),
    .rst_n         (chip_rst_n),
    .men           ({bist_bank_b_men, bist_bank_a_men}),
    .wen           ({bist_bank_b_wen, bist_bank_a_wen}),
    .ren           ({bist_bank_b_ren, bist_bank_a_ren}),
    .address       (bist_address),
    .data          (bist_data),
    .macro_men     (bank_port_men[3]),
    .macro_wen     (bank_port_wen[3]),
    .macro_ren     (bank_port_ren[3]),
    .macro_address (bank_port_address[3]),
    .macro_data    (bank_port_data[3])
  );

  sram_2p_512x32 u_bank3 (
    .clk         (clk_core),
    .bist_en     (bist_select),
    .a_men       (bank_a_men[3]),
    .a_wen       (bank_a_wen[3]),
    .a_ren       (1'b0),
    .a_addr      (bank_a_addr[3]),
    .a_din       (bank_a_din[3]),
    .a_dout      (bank_a_dout[3]),
    .b_men       (bank_b_men[3]),
    .b_wen       (1'b0),
    .b_ren       (bank_b_men[3]),
    .b_addr      (bank_b_addr[3]),
    .b_din       ('0),
    .b_dout      (bank_b_dout[3]),
    .bist_a_men  (bank_port_men[3][0]),
    .bist_a_wen  (bank_port_wen[3][0]),
    .bist_a_ren  (bank_port_ren[3][0]),
    .bist_a_addr (bank_port_address[3]),
    .bist_a_din  ({32{bank_port_data[3]}}),
    .bist_b_men  (bank_port_men[3][1]),
    .bist_b_wen  (bank_port_wen[3][1]),
    .bist_b_ren  (bank_port_ren[3][1]),
    .bist_b_addr (bank_port_address[3]),
    .bist_b_din  ({32{bank_port_data[3]}})
  );

  bist_port #(
    .ADDRESS_WIDTH (9),
    .PORTS         (2)
  ) u_port_bank4 (
    .clk           (bist_clock),
    .rst_n         (chip_rst_n),
    .men           ({bist_bank_b_men, bist_bank_a_men}),
    .wen           ({bist_bank_b_wen, bist_bank_a_wen}),
    .ren           ({bist_bank_b_ren, bist_bank_a_ren}),
    .address       (bist_address),
    .data          (bist_data),
    .macro_men     (bank_port_men[4]),
    .macro_wen     (bank_port_wen[4]),
    .macro_ren     (bank_port_ren[4]),
    .macro_address (bank_port_address[4]),
    .macro_data    (bank_port_data[4])
  );

  sram_2p_512x32 u_bank4 (
    .clk         (clk_core),
    .bist_en     (bist_select),
    .a_men       (bank_a_men[4]),
    .a_wen       (bank_a_wen[4]),
    .a_ren       (1'b0),
    .a_addr      (bank_a_addr[4]),
    .a_din       (bank_a_din[4]),
    .a_dout      (bank_a_dout[4]),
    .b_men       (bank_b_men[4]),
    .b_wen       (1'b0),
    .b_ren       (bank_b_men[4]),
    .b_addr      (bank_b_addr[4]),
    .b_din       ('0),
    .b_dout      (bank_b_dout[4]),
    .bist_a_men  (bank_port_men[4][0]),
    .bist_a_wen  (bank_port_wen[4][0]),
    .bist_a_ren  (bank_port_ren[4][0]),
    .bist_a_addr (bank_port_address[4]),
    .bist_a_din  ({32{bank_port_data[4]}}),
    .bist_b_men  (bank_port_men[4][1]),
    .bist_b_wen  (bank_port_wen[4][1]),
    .bist_b_ren  (bank_port_ren[4][1]),
    .bist_b_addr (bank_port_address[4]),
    .bist_b_din  ({32{bank_port_data[4]}})
  );

  bist_port #(
    .ADDRESS_WIDTH (9),
    .PORTS         (2)
  ) u_port_bank5 (
    .clk           (bist_clock),
    .rst_n         (chip_rst_n),
    .men           ({bist_bank_b_men, bist_bank_a_men}),
    .wen           ({bist_bank_b_wen, bist_bank_a_wen}),
    .ren           ({bist_bank_b_ren, bist_bank_a_ren}),
    .address       (bist_address),
    .data          (bist_data),
    .macro_men     (bank_port_men[5]),
    .macro_wen     (bank_port_wen[5]),
    .macro_ren     (bank_port_ren[5]),
    .macro_address (bank_port_address[5]),
    .macro_data    (bank_port_data[5])
  );

  sram_2p_512x32 u_bank5 (
    .clk         (clk_core),
    .bist_en     (bist_select),
    .a_men       (bank_a_men[5]),
    .a_wen       (bank_a_wen[5]),
    .a_ren       (1'b0),
    .a_addr      (bank_a_addr[5]),
    .a_din       (bank_a_din[5]),
    .a_dout      (bank_a_dout[5]),
    .b_men       (bank_b_men[5]),
    .b_wen       (1'b0),
    .b_ren       (bank_b_men[5]),
    .b_addr      (bank_b_addr[5]),
    .b_din       ('0),
    .b_dout      (bank_b_dout[5]),
    .bist_a_men  (bank_port_men[5][0]),
    .bist_a_wen  (bank_port_wen[5][0]),
    .bist_a_ren  (bank_port_ren[5][0]),
    .bist_a_addr (bank_port_address[5]),
    .bist_a_din  ({32{bank_port_data[5]}}),
    .bist_b_men  (bank_port_men[5][1]),
    .bist_b_wen  (bank_port_wen[5][1]),
    .bist_b_ren  (bank_port_ren[5][1]),
    .bist_b_addr (bank_port_address[5]),
    .bist_b_din  ({32{bank_port_data[5]}})
  );

  bist_port #(
    .ADDRESS_WIDTH (9),
    .PORTS         (2)
  ) u_port_bank6 (
    .clk           (bist_clock),
    .rst_n         (chip_rst_n),
    .men           ({bist_bank_b_men, bist_bank_a_men}),
    .wen           ({bist_bank_b_wen, bist_bank_a_wen}),
    .ren           ({bist_bank_b_ren, bist_bank_a_ren}),
    .address       (bist_address),
    .data          (bist_data),
    .macro_men     (bank_port_men[6]),
    .macro_wen     (bank_port_wen[6]),
    .macro_ren     (bank_port_ren[6]),
    .macro_address (bank_port_address[6]),
    .macro_data    (bank_port_data[6])
  );

  sram_2p_512x32 u_bank6 (
    .clk         (clk_core),
    .bist_en     (bist_select),
    .a_men       (bank_a_men[6]),
    .a_wen       (bank_a_wen[6]),
    .a_ren       (1'b0),
    .a_addr      (bank_a_addr[6]),
    .a_din       (bank_a_din[6]),
    .a_dout      (bank_a_dout[6]),
    .b_men       (bank_b_men[6]),
    .b_wen       (1'b0),
    .b_ren       (bank_b_men[6]),
    .b_addr      (bank_b_addr[6]),
    .b_din       ('0),
    .b_dout      (bank_b_dout[6]),
    .bist_a_men  (bank_port_men[6][0]),
    .bist_a_wen  (bank_port_wen[6][0]),
    .bist_a_ren  (bank_port_ren[6][0]),
    .bist_a_addr (bank_port_address[6]),
    .bist_a_din  ({32{bank_port_data[6]}}),
    .bist_b_men  (bank_port_men[6][1]),
    .bist_b_wen  (bank_port_wen[6][1]),
    .bist_b_ren  (bank_port_ren[6][1]),
    .bist_b_addr (bank_port_address[6]),
    .bist_b_din  ({32{bank_port_data[6]}})
  );

  bist_port #(
    .ADDRESS_WIDTH (9),
    .PORTS         (2)
  ) u_port_bank7 (
    .clk           (bist_clock),
    .rst_n         (chip_rst_n),
    .men           ({bist_bank_b_men, bist_bank_a_men}),
    .wen           ({bist_bank_b_wen, bist_bank_a_wen}),
    .ren           ({bist_bank_b_ren, bist_bank_a_ren}),
    .address       (bist_address),
    .data          (bist_data),
    .macro_men     (bank_port_men[7]),
    .macro_wen     (bank_port_wen[7]),
    .macro_ren     (bank_port_ren[7]),
    .macro_address (bank_port_address[7]),
    .macro_data    (bank_port_data[7])
  );

  sram_2p_512x32 u_bank7 (
    .clk         (clk_core),
    .bist_en     (bist_select),
    .a_men       (bank_a_men[7]),
    .a_wen       (bank_a_wen[7]),
    .a_ren       (1'b0),
    .a_addr      (bank_a_addr[7]),
    .a_din       (bank_a_din[7]),
    .a_dout      (bank_a_dout[7]),
    .b_men       (bank_b_men[7]),
    .b_wen       (1'b0),
    .b_ren       (bank_b_men[7]),
    .b_addr      (bank_b_addr[7]),
    .b_din       ('0),
    .b_dout      (bank_b_dout[7]),
    .bist_a_men  (bank_port_men[7][0]),
    .bist_a_wen  (bank_port_wen[7][0]),
    .bist_a_ren  (bank_port_ren[7][0]),
    .bist_a_addr (bank_port_address[7]),
    .bist_a_din  ({32{bank_port_data[7]}}),
    .bist_b_men  (bank_port_men[7][1]),
    .bist_b_wen  (bank_port_wen[7][1]),
    .bist_b_ren  (bank_port_ren[7][1]),
    .bist_b_addr (bank_port_address[7]),
    .bist_b_din  ({32{bank_port_data[7]}})
  );

  // stub FIFO
  bist_port #(
    .ADDRESS_WIDTH (8),
    .PORTS         (2)
  ) u_port_stub_ram (
    .clk           (bist_clock),
    .rst_n         (chip_rst_n),
    .men           ({bist_small_b_men, bist_small_a_men}),
    .wen           ({bist_small_b_wen, bist_small_a_wen}),
    .ren           ({bist_small_b_ren, bist_small_a_ren}),
    .address       (bist_address[7:0]),
    .data          (bist_data),
    .macro_men     (stub_port_men),
    .macro_wen     (stub_port_wen),
    .macro_ren     (stub_port_ren),
    .macro_address (stub_port_address),
    .macro_data    (stub_port_data)
  );

  sram_2p_256x32 u_stub_ram (
    .clk         (clk_core),
    .bist_en     (bist_select),
    .a_men       (stub_a_men),
    .a_wen       (stub_a_wen),
    .a_ren       (1'b0),
    .a_addr      (stub_a_addr),
    .a_din       (stub_a_din),
    .a_dout      (stub_a_dout),
    .b_men       (stub_b_men),
    .b_wen       (1'b0),
    .b_ren       (stub_b_men),
    .b_addr      (stub_b_addr),
    .b_din       ('0),
    .b_dout      (stub_b_dout),
    .bist_a_men  (stub_port_men[0]),
    .bist_a_wen  (stub_port_wen[0]),
    .bist_a_ren  (stub_port_ren[0]),
    .bist_a_addr (stub_port_address),
    .bist_a_din  ({32{stub_port_data}}),
    .bist_b_men  (stub_port_men[1]),
    .bist_b_wen  (stub_port_wen[1]),
    .bist_b_ren  (stub_port_ren[1]),
    .bist_b_addr (stub_port_address),
    .bist_b_din  ({32{stub_port_data}})
  );

  // factor tables
  bist_port #(
    .ADDRESS_WIDTH (8),
    .PORTS         (1)
  ) u_port_factor_a (
    .clk           (bist_clock),
    .rst_n         (chip_rst_n),
    .men           (bist_small_a_men),
    .wen           (bist_small_a_wen),
    .ren           (bist_small_a_ren),
    .address       (bist_address[7:0]),
    .data          (bist_data),
    .macro_men     (factor_port_men[0]),
    .macro_wen     (factor_port_wen[0]),
    .macro_ren     (factor_port_ren[0]),
    .macro_address (factor_port_address[0]),
    .macro_data    (factor_port_data[0])
  );

  sram_1p_256x16 u_factor_a (
    .clk       (clk_core),
    .bist_en   (bist_select),
    .men       (factor_men[0]),
    .wen       (factor_wen[0]),
    .ren       (factor_men[0] & ~factor_wen[0]),
    .addr      (factor_addr[0]),
    .din       (factor_din[0]),
    .dout      (factor_dout[0]),
    .bist_men  (factor_port_men[0]),
    .bist_wen  (factor_port_wen[0]),
    .bist_ren  (factor_port_ren[0]),
    .bist_addr (factor_port_address[0]),
    .bist_din  ({16{factor_port_data[0]}})
  );

  bist_port #(
    .ADDRESS_WIDTH (8),
    .PORTS         (1)
  ) u_port_factor_b (
    .clk           (bist_clock),
    .rst_n         (chip_rst_n),
    .men           (bist_small_a_men),
    .wen           (bist_small_a_wen),
    .ren           (bist_small_a_ren),
    .address       (bist_address[7:0]),
    .data          (bist_data),
    .macro_men     (factor_port_men[1]),
    .macro_wen     (factor_port_wen[1]),
    .macro_ren     (factor_port_ren[1]),
    .macro_address (factor_port_address[1]),
    .macro_data    (factor_port_data[1])
  );

  sram_1p_256x16 u_factor_b (
    .clk       (clk_core),
    .bist_en   (bist_select),
    .men       (factor_men[1]),
    .wen       (factor_wen[1]),
    .ren       (factor_men[1] & ~factor_wen[1]),
    .addr      (factor_addr[1]),
    .din       (factor_din[1]),
    .dout      (factor_dout[1]),
    .bist_men  (factor_port_men[1]),
    .bist_wen  (factor_port_wen[1]),
    .bist_ren  (factor_port_ren[1]),
    .bist_addr (factor_port_address[1]),
    .bist_din  ({16{factor_port_data[1]}})
  );

endmodule
