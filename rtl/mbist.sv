module mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       core_run,
  output logic       clock_enable,
  output logic       busy,
  output logic       done,
  output logic       core_hold,
  output logic       bist_select,
  output logic [8:0] bist_address,
  output logic       bist_data,
  output logic       bank_a_men,
  output logic       bank_a_wen,
  output logic       bank_a_ren,
  output logic       bank_b_men,
  output logic       bank_b_wen,
  output logic       bank_b_ren,
  output logic       small_a_men,
  output logic       small_a_wen,
  output logic       small_a_ren,
  output logic       small_b_men,
  output logic       small_b_wen,
  output logic       small_b_ren,
  output logic       compare_clear,
  output logic       read_port,
  output logic       expected,
  output logic       bank_check_a,
  output logic       bank_check_b,
  output logic       small_check_a,
  output logic       small_check_b
);

  typedef enum logic [2:0] {
    Idle,
    Hold,
    Quiet,
    Enter,
    Run,
    Drain,
    Leave
  } state_t;

  localparam logic [2:0] LastElement = 3'd5;
  localparam logic [8:0] TopAddress = 9'd511;

  state_t     state;
  logic [1:0] timer;
  logic       pass;
  logic [2:0] element;
  logic [8:0] address;
  logic       operation;

  logic       has_read;
  logic       has_write;
  logic       downward;
  logic       last_address;
  logic       last_step;
  logic       reading;
  logic       writing;
  logic       read_value;
  logic       write_value;
  logic       lower_half;
  logic       port_issue;
  logic       expected_issue;
  logic       port_sent;
  logic       expected_sent;
  logic       bank_sent_a;
  logic       bank_sent_b;
  logic       small_sent_a;
  logic       small_sent_b;
  logic       expected_read;
  logic       bank_read_a;
  logic       bank_read_b;
  logic       small_read_a;
  logic       small_read_b;

  assign clock_enable = start | busy;
  assign compare_clear = (state == Hold);

  // March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0
  assign has_read = (element != 3'd0);
  assign has_write = (element != LastElement);
  assign downward = (element >= 3'd3);
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign write_value = (element == 3'd1) | (element == 3'd3);
  assign reading = (state == Run) & has_read & ~operation;
  assign writing = (state == Run) & has_write & (operation | ~has_read);
  assign last_address = downward ? (address == 9'd0) : (address == TopAddress);
  assign last_step = ~(has_read & has_write & ~operation) & last_address;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Idle;
      timer <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      core_hold <= 1'b0;
      bist_select <= 1'b0;
    end else begin
      case (state)
        Idle: begin
          if (start) begin
            state <= Hold;
            busy <= 1'b1;
            done <= 1'b0;
            core_hold <= 1'b1;
          end
        end
        Hold: begin
          if (!core_run) begin
            state <= Quiet;
          end
        end
        Quiet: begin
          state <= Enter;
          timer <= 2'd1;
          bist_select <= 1'b1;
        end
        Enter: begin
          if (timer == 2'd0) begin
            state <= Run;
          end else begin
            timer <= timer - 2'd1;
          end
        end
        Run: begin
          if (last_step && element == LastElement && pass) begin
            state <= Drain;
            timer <= 2'd3;
          end
        end
        Drain: begin
          if (timer == 2'd0) begin
            state <= Leave;
            bist_select <= 1'b0;
          end else begin
            timer <= timer - 2'd1;
          end
        end
        Leave: begin
          state <= Idle;
          busy <= 1'b0;
          done <= 1'b1;
          core_hold <= 1'b0;
        end
        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  // position in the march, port A first and then port B
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= 1'b0;
      element <= '0;
      address <= '0;
      operation <= 1'b0;
    end else if (state != Run) begin
      pass <= 1'b0;
      element <= '0;
      address <= '0;
      operation <= 1'b0;
    end else if (has_read && has_write && !operation) begin
      operation <= 1'b1;
    end else begin
      operation <= 1'b0;
      if (!last_address) begin
        address <= downward ? address - 9'd1 : address + 9'd1;
      end else if (element == LastElement) begin
        pass <= 1'b1;
        element <= '0;
        address <= '0;
      end else begin
        element <= element + 3'd1;
        address <= (element >= 3'd2) ? TopAddress : 9'd0;
      end
    end
  end

  // accesses towards the macros, the 256-word ones idle in the upper half
  assign lower_half = ~address[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_address <= '0;
      bist_data <= 1'b0;
      bank_a_men <= 1'b0;
      bank_a_wen <= 1'b0;
      bank_a_ren <= 1'b0;
      bank_b_men <= 1'b0;
      bank_b_wen <= 1'b0;
      bank_b_ren <= 1'b0;
      small_a_men <= 1'b0;
      small_a_wen <= 1'b0;
      small_a_ren <= 1'b0;
      small_b_men <= 1'b0;
      small_b_wen <= 1'b0;
      small_b_ren <= 1'b0;
      port_issue <= 1'b0;
      expected_issue <= 1'b0;
    end else begin
      bist_address <= address;
      bist_data <= write_value;
      bank_a_men <= ~pass & (reading | writing);
      bank_a_wen <= ~pass & writing;
      bank_a_ren <= ~pass & reading;
      bank_b_men <= pass & (reading | writing);
      bank_b_wen <= pass & writing;
      bank_b_ren <= pass & reading;
      small_a_men <= lower_half & ~pass & (reading | writing);
      small_a_wen <= lower_half & ~pass & writing;
      small_a_ren <= lower_half & ~pass & reading;
      small_b_men <= lower_half & pass & (reading | writing);
      small_b_wen <= lower_half & pass & writing;
      small_b_ren <= lower_half & pass & reading;
      port_issue <= pass;
      expected_issue <= read_value;
    end
  end

  // Each macro takes the command through a register beside it, answers in the
  // cycle after it takes a read, and its comparator registers the answer first,
  // so the checks follow the read enables by three cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_sent <= 1'b0;
      expected_sent <= 1'b0;
      bank_sent_a <= 1'b0;
      bank_sent_b <= 1'b0;
      small_sent_a <= 1'b0;
      small_sent_b <= 1'b0;
    end else begin
      port_sent <= port_issue;
      expected_sent <= expected_issue;
      bank_sent_a <= bank_a_ren;
      bank_sent_b <= bank_b_ren;
      small_sent_a <= small_a_ren;
      small_sent_b <= small_b_ren;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_port <= 1'b0;
      expected_read <= 1'b0;
      bank_read_a <= 1'b0;
      bank_read_b <= 1'b0;
      small_read_a <= 1'b0;
      small_read_b <= 1'b0;
    end else begin
      read_port <= port_sent;
      expected_read <= expected_sent;
      bank_read_a <= bank_sent_a;
      bank_read_b <= bank_sent_b;
      small_read_a <= small_sent_a;
      small_read_b <= small_sent_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected <= 1'b0;
      bank_check_a <= 1'b0;
      bank_check_b <= 1'b0;
      small_check_a <= 1'b0;
      small_check_b <= 1'b0;
    end else begin
      expected <= expected_read;
      bank_check_a <= bank_read_a;
      bank_check_b <= bank_read_b;
      small_check_a <= small_read_a;
      small_check_b <= small_read_b;
    end
  end

  // no access next to a change of the select
  // Checked from the second edge with the reset high, because a random start can
  // show the reset high at the first edge, before it has acted.
  assert property (@(posedge clk) rst_n && $past(rst_n) && busy && $changed(bist_select) |-> !(bank_a_men | bank_b_men | small_a_men | small_b_men) && !$past(bank_a_men | bank_b_men | small_a_men | small_b_men));

endmodule
