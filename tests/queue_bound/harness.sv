module queue_harness (
  input  logic            clk,
  input  logic            token_active,
  input  logic            token_first,
  input  logic [2:0]      token_age,
  input  logic            token_parity,
  input  logic            token_close,
  input  logic            token_no_odd,
  input  logic [3:0]      stub_valid,
  input  logic [1:0]      top_valid,
  input  logic [1:0]      top_xparity,
  input  logic [2:0]      first_phase
);

  // reset in the first cycle, then run
  reg rst_n = 1'b0;
  reg [1:0] settled = 2'd0;

  always @(posedge clk) begin
    rst_n <= 1'b1;
    if (rst_n && settled != 2'd3)
      settled <= settled + 2'd1;
  end

  // slot phase with an arbitrary start
  reg [2:0] core_phase;
  reg       started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    if (!started)
      core_phase <= first_phase;
    else
      core_phase <= (core_phase == 3'd5) ? 3'd0 : core_phase + 3'd1;
  end

  always @* assume (!started || core_phase <= 3'd5);

  // top clusters and closes of each crossing, by slot age (0 for the slot under way) and parity
  reg [6:0][1:0][1:0] tops;
  reg [6:0][1:0]      closed;
  wire                next_slot = (core_phase == 3'd5);

  always @(posedge clk) begin
    if (!rst_n) begin
      tops <= '0;
      closed <= '0;
    end else begin
      if (token_active && token_close)
        closed[token_age][token_parity] <= 1'b1;
      if (next_slot) begin
        for (int age = 6; age > 0; age--) begin
          tops[age] <= tops[age - 1];
          closed[age] <= closed[age - 1];
        end
        tops[0][0] <= 2'(top_valid[0] && !top_xparity[0]) + 2'(top_valid[1] && !top_xparity[1]);
        tops[0][1] <= 2'(top_valid[0] && top_xparity[0]) + 2'(top_valid[1] && top_xparity[1]);
        closed[0] <= '0;
        if (token_active && token_close && token_age != 3'd6)
          closed[token_age + 3'd1][token_parity] <= 1'b1;
      end
    end
  end

  // token history
  reg       previous_active;
  reg       previous_close;
  reg [2:0] previous_age;
  reg       previous_parity;
  reg [3:0] run_length;
  reg       open;
  reg [2:0] open_age;
  reg       open_parity;
  reg [2:0] last_age;
  reg       last_parity;

  // the crossing whose searches are under way, and the last crossing searched
  always @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      open_age <= '0;
      open_parity <= 1'b0;
      last_age <= 3'd7;
      last_parity <= 1'b1;
    end else begin
      if (token_active) begin
        open <= !token_close;
        open_age <= token_age + (next_slot ? 3'd1 : 3'd0);
        open_parity <= token_parity;
        last_age <= token_age + (next_slot ? 3'd1 : 3'd0);
        last_parity <= token_parity;
      end else begin
        open_age <= open_age + ((next_slot && open_age != 3'd7) ? 3'd1 : 3'd0);
        last_age <= last_age + ((next_slot && last_age != 3'd7) ? 3'd1 : 3'd0);
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      previous_active <= 1'b0;
      previous_close <= 1'b0;
      previous_age <= '0;
      previous_parity <= 1'b0;
      run_length <= '0;
    end else begin
      previous_active <= token_active;
      previous_close <= token_active && token_close;
      previous_age <= token_age + (next_slot ? 3'd1 : 3'd0);
      previous_parity <= token_parity;
      run_length <= !token_active ? 4'd0 : token_first ? 4'd1 : run_length + 4'd1;
    end
  end

  always @* begin
    if (!rst_n) begin
      assume (!token_active);
    end

    // a search starts from C_k + 5 to C_k + 24 and its token follows six cycles later
    if (token_active && token_first) begin
      assume ((token_age == 3'd1 && core_phase == 3'd5) || token_age == 3'd2 || token_age == 3'd3
              || token_age == 3'd4 || (token_age == 3'd5 && core_phase == 3'd0));
      assume (!closed[token_age][token_parity]);
    end

    // the cycles of one search follow each other, at most nine, and the last one alone may close
    if (token_active && !token_first) begin
      assume (previous_active && !previous_close && token_age == previous_age && token_parity == previous_parity
              && run_length < 4'd9);
    end
    assume (token_age <= 3'd6);

    // one crossing at a time, in crossing order, and it closes before the next one is searched
    if (token_active && open) begin
      assume (token_age == open_age && token_parity == open_parity);
    end
    if (token_active && token_first && !open) begin
      assume (token_age < last_age || (token_age == last_age && token_parity && !last_parity));
    end

    // a lane finds a candidate only in a search cycle, and only among the top clusters of the crossing
    assume (token_active || stub_valid == 4'd0);
    assume (3'(stub_valid[0]) + 3'(stub_valid[1]) + 3'(stub_valid[2]) + 3'(stub_valid[3]) <= 3'(tops[token_age][token_parity]));
  end

  // the candidate fields only choose which candidates are first and second, never how many there are
  wire        write_valid;
  wire [29:0] write_word;

  best_two u_best_two (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .lane_valid     (stub_valid),
    .lane_magnitude ('0),
    .lane_top       ('0),
    .lane_point     ('0),
    .lane_bend      ('0),
    .token_active   (token_active),
    .token_crossing ({9'd0, token_parity}),
    .token_row      (1'b0),
    .token_seed     ('0),
    .token_close    (token_close),
    .token_no_odd   (token_no_odd),
    .write_valid    (write_valid),
    .write_word     (write_word)
  );

  // driven after flattening from u_best_two.queue_count
  wire [4:0] depth;

  // The bound is checked from the fourth cycle with rst_n high. The queue
  // starts empty and gains at most three entries a cycle, so before then it
  // holds at most 5.
  always @(posedge clk) begin
    if (settled == 2'd3)
      assert (depth <= `BOUND);
  end

endmodule
