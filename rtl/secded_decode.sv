module secded_decode (
  input  logic [31:0] code,
  output logic [25:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // codeword position of data bit
  function automatic int data_position(input int bit_index);
    int position;
    int count;
    position = 0;
    count = -1;
    for (int p = 1; p < 32; p++) begin
      if ((p & (p - 1)) != 0) begin
        count = count + 1;
        if (count == bit_index) begin
          position = p;
        end
      end
    end
    return position;
  endfunction

  logic [4:0] syndrome;
  logic parity_error;

  // syndrome and overall parity
  always_comb begin
    syndrome = '0;
    for (int j = 0; j < 5; j++) begin
      for (int p = 1; p < 32; p++) begin
        if (((p >> j) & 1) == 1) begin
          syndrome[j] = syndrome[j] ^ code[p - 1];
        end
      end
    end
  end

  assign parity_error = ^code;
  assign corrected = parity_error;
  assign uncorrectable = !parity_error && (syndrome != 5'd0);

  // single error correction
  always_comb begin
    for (int i = 0; i < 26; i++) begin
      data[i] = code[data_position(i) - 1] ^ (parity_error && (syndrome == 5'(data_position(i))));
    end
  end

endmodule
