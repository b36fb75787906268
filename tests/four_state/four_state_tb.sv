module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_NS = 8.695;
  localparam int RESET_CROSSINGS = 4;
  localparam int RESET_RING_CYCLES = 4;
  localparam int RUN_CROSSINGS = 240;
  localparam int FIRST_CHECKED_CROSSING = 2;
  localparam int WATCHDOG_NS = 20000;

  logic clk_core = 1'b0;
  logic clk_xing = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  wire [9:0] stub_data;
  wire ring_out;
  wire mon_vdd;
  wire mon_out;
  wire mon_vss;

  maesteg dut (
    .clk_core      (clk_core),
    .clk_xing      (clk_xing),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .ring_in       (1'b0),
    .fe_top0_data  (6'd0),
    .fe_top1_data  (6'd0),
    .fe_rowa0_data (6'd0),
    .fe_rowa1_data (6'd0),
    .fe_rowb0_data (6'd0),
    .fe_rowb1_data (6'd0),
    .stub_data     (stub_data),
    .ring_out      (ring_out),
    .mon_vdd       (mon_vdd),
    .mon_out       (mon_out),
    .mon_vss       (mon_vss)
  );

  // clocks on the testbench time base
  initial begin
    #(CORE_NS / 2);
    forever begin
      clk_core = 1'b1;
      #(CORE_NS / 2);
      clk_core = 1'b0;
      #(CORE_NS / 2);
    end
  end

  initial begin
    #(CORE_NS / 2);
    forever begin
      clk_xing = 1'b1;
      #(1.5 * CORE_NS);
      clk_xing = 1'b0;
      #(1.5 * CORE_NS);
    end
  end

  initial begin
    #37;
    forever begin
      ring_clk = 1'b1;
      #50;
      ring_clk = 1'b0;
      #50;
    end
  end

  // The reset pins start unknown and fall after 1 ns, so that the
  // asynchronous resets see an edge.
  initial begin
    #1 rst_n = 1'b0;
    repeat (RESET_CROSSINGS) @(posedge clk_xing);
    #5 rst_n = 1'b1;
  end

  initial begin
    #1 ring_rst_n = 1'b0;
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #50 ring_rst_n = 1'b1;
  end

  // control state that must be known once reset has acted
  // A netlist keeps no register names, so only its pins are watched.
`ifdef NETLIST
  localparam int SIGNALS = 2;
  string names [SIGNALS] = '{"stub_data", "ring_out"};
  int unknown_samples [SIGNALS];
  time first_unknown [SIGNALS];

  function automatic logic [31:0] sample(int index);
    return index == 0 ? 32'(stub_data) : 32'(ring_out);
  endfunction
`else
  localparam int SIGNALS = 27;
  string names [SIGNALS] = '{
    "stub_data", "ring_out",
    "slot_timer.chip_reset_n", "slot_timer.core_reset_n", "slot_timer.xing_run", "slot_timer.capture",
    "slot_timer.core_phase", "slot_timer.slot", "slot_timer.ready_count", "slot_timer.accept (READY)",
    "clock_reset.chip_rst_n", "clock_reset.core_rst_n", "clock_reset.ring_reset_n",
    "reg_file.core_reset_request", "reg_file.xing_reset_request", "reg_file.bist_start",
    "mbist.state", "mbist.busy", "mbist.done", "mbist.core_hold",
    "stub_fifo.write_pointer", "stub_fifo.read_pointer", "stub_fifo.occupancy",
    "seed_queue.head", "seed_queue.count",
    "best_two.queue_head", "best_two.queue_count"
  };
  int unknown_samples [SIGNALS];
  time first_unknown [SIGNALS];

  function automatic logic [31:0] sample(int index);
    case (index)
      0: return 32'(stub_data);
      1: return 32'(ring_out);
      2: return 32'(dut.u_core.u_slot_timer.chip_reset_n);
      3: return 32'(dut.u_core.u_slot_timer.core_reset_n);
      4: return 32'(dut.u_core.u_slot_timer.xing_run);
      5: return 32'(dut.u_core.u_slot_timer.capture);
      6: return 32'(dut.u_core.u_slot_timer.core_phase);
      7: return 32'(dut.u_core.u_slot_timer.slot);
      8: return 32'(dut.u_core.u_slot_timer.ready_count);
      9: return 32'(dut.u_core.u_slot_timer.accept);
      10: return 32'(dut.u_core.u_clock_reset.chip_rst_n);
      11: return 32'(dut.u_core.u_clock_reset.core_rst_n);
      12: return 32'(dut.u_core.u_clock_reset.ring_reset_n);
      13: return 32'(dut.u_core.u_reg_file.core_reset_request);
      14: return 32'(dut.u_core.u_reg_file.xing_reset_request);
      15: return 32'(dut.u_core.u_reg_file.bist_start);
      16: return 32'(dut.u_core.u_mbist.state);
      17: return 32'(dut.u_core.u_mbist.busy);
      18: return 32'(dut.u_core.u_mbist.done);
      19: return 32'(dut.u_core.u_mbist.core_hold);
      20: return 32'(dut.u_core.u_datapath.u_stub_fifo.write_pointer);
      21: return 32'(dut.u_core.u_datapath.u_stub_fifo.read_pointer);
      22: return 32'(dut.u_core.u_datapath.u_stub_fifo.occupancy);
      23: return 32'(dut.u_core.u_datapath.u_seed_queue.head);
      24: return 32'(dut.u_core.u_datapath.u_seed_queue.count);
      25: return 32'(dut.u_core.u_datapath.u_best_two.queue_head);
      26: return 32'(dut.u_core.u_datapath.u_best_two.queue_count);
      default: return 'x;
    endcase
  endfunction
`endif

  initial begin
    int samples;
    int failed;

    // The chip reset acts at the first crossing edge that samples rst_n low,
    // and the core's asynchronous resets follow from that edge's register.
    repeat (FIRST_CHECKED_CROSSING) @(posedge clk_xing);
    samples = 0;
    while (samples < 3 * (RUN_CROSSINGS - FIRST_CHECKED_CROSSING)) begin
      @(negedge clk_core);
      samples++;
      for (int index = 0; index < SIGNALS; index++) begin
        if ($isunknown(sample(index))) begin
          if (unknown_samples[index] == 0) begin
            first_unknown[index] = $time;
          end
          unknown_samples[index]++;
        end
      end
    end

    // verdict
    failed = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown_samples[index] != 0) begin
        failed++;
        $display("%s: unknown in %0d of %0d samples, first at %0t", names[index], unknown_samples[index], samples, first_unknown[index]);
      end
    end
    if (failed != 0) begin
      $display("FOUR STATE FAIL: %0d of %0d control signals unknown after reset", failed, SIGNALS);
      $fatal(1);
    end
    $display("FOUR STATE PASS: %0d control signals known in %0d core cycles from crossing edge %0d", SIGNALS, samples, FIRST_CHECKED_CROSSING);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS * 1ns);
    $display("FOUR STATE FAIL: watchdog at %0t", $time);
    $fatal(1);
  end

endmodule
