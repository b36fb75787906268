module ring_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,       // ring reset, or chip reset asserted at once
  input  logic        ring_in,
  output logic        ring_out,
  output logic        request,
  output logic [7:0]  command_address,
  output logic        command_write,
  output logic [15:0] command_data,
  input  logic        acknowledge,
  input  logic [15:0] response_data
);

  localparam logic [7:0] ControlAddress = 8'h01;
  localparam logic [7:0] ParityErrorsAddress = 8'h2B;
  localparam int CounterClearBit = 3;
  localparam logic [5:0] AddressArrived = 6'd15;
  localparam logic [5:0] FrameBits = 6'd32;

  logic [31:0] shift;
  logic [5:0]  count;
  logic        whole;
  logic        link_up;
  logic        acknowledge_sync;
  logic        idle;
  logic        start_read;
  logic        start_write;
  logic        read_done;
  logic        read_ready;
  logic        write_ready;
  logic [15:0] read_data;
  logic [15:0] parity_errors;

  logic [3:0]  hop;
  logic        write;
  logic        ack;
  logic [7:0]  address;
  logic [15:0] data;
  logic        parity_good;
  logic        target;
  logic        execute;
  logic        counter_clear;
  logic [15:0] read_value;
  logic [30:1] fields_out;
  logic        parity_out;

  // handshake side of the ring, cut at once by a chip reset
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_up <= 1'b0;
    end else begin
      link_up <= 1'b1;
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (link_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // frame position, 0 between frames and 32 once the parity bit is in
  assign whole = (count == FrameBits);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (count == 6'd0 || whole) begin
      count <= {5'd0, ring_in};
    end else begin
      count <= count + 6'd1;
    end
  end

  // fields of a whole frame
  assign hop = shift[30:27];
  assign write = shift[26];
  assign ack = shift[25];
  assign address = shift[24:17];
  assign data = shift[16:1];
  assign parity_good = ~^shift;

  assign target = (hop == 4'd0) & ~ack & parity_good;
  assign execute = target & (write ? write_ready : read_ready);
  assign counter_clear = whole & execute & write & (address == ControlAddress) & data[CounterClearBit];
  assign read_value = (address == ParityErrorsAddress) ? parity_errors : read_data;

  // outgoing frame, parity kept good or bad as it came in
  assign fields_out[30:27] = hop - 4'd1;
  assign fields_out[26] = write;
  assign fields_out[25] = ack | execute;
  assign fields_out[24:17] = address;
  assign fields_out[16:1] = (execute & ~write) ? read_value : data;
  assign parity_out = ~parity_good ^ ^{1'b1, fields_out};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
    end else if (whole) begin
      shift <= {fields_out, parity_out, ring_in};
    end else begin
      shift <= {shift[30:0], ring_in};
    end
  end

  assign ring_out = shift[31];

  // a read starts once the address has arrived: hop in 13:10, write in 9, ack in 8, address in 7:0
  assign idle = ~request & ~acknowledge_sync;
  assign start_read = (count == AddressArrived) & (shift[13:10] == 4'd0) & ~shift[9] & ~shift[8] & link_up & idle;
  assign start_write = whole & execute & write;

  // command to the core, kept out of the ring reset so that it never changes under a request
  always_ff @(posedge clk) begin
    if (start_read) begin
      command_address <= shift[7:0];
      command_write <= 1'b0;
    end else if (start_write) begin
      command_address <= address;
      command_write <= 1'b1;
      command_data <= data;
    end
  end

  // four-phase handshake
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      request <= 1'b0;
    end else if (start_read || start_write) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request && acknowledge_sync && !command_write) begin
      read_data <= response_data;
    end
  end

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      read_done <= 1'b0;
    end else if (count == AddressArrived) begin
      read_done <= 1'b0;
    end else if (request && acknowledge_sync && !command_write) begin
      read_done <= 1'b1;
    end
  end

  // frame outcome, taken at the parity bit's edge
  // The registers on the link reset can change at any moment when a chip reset
  // asserts. The frame is decided from these copies on the ring reset, which
  // settle for a ring cycle, so that its ack and data bits always agree.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      write_ready <= 1'b0;
    end else begin
      read_ready <= read_done;
      write_ready <= link_up & idle;
    end
  end

  // RING_PARITY_ERRORS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_errors <= '0;
    end else if (counter_clear) begin
      parity_errors <= '0;
    end else if (whole && !parity_good && parity_errors != 16'hFFFF) begin
      parity_errors <= parity_errors + 16'd1;
    end
  end

  // handshake rules
  // Checked from the second edge with the reset high, because a random start can
  // show the reset high at the first edge, before it has acted.
  assert property (@(posedge clk) rst_n && $past(rst_n) && request && $past(request) |-> $stable(command_address) && $stable(command_write) && $stable(command_data));
  assert property (@(posedge clk) rst_n && $past(rst_n) && !request && acknowledge_sync |=> !request);

endmodule
