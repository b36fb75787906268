module secded_encode (
  input  logic [25:0] data,
  output logic [31:0] code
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

  logic [31:1] positions;
  logic [4:0] check;

  // data positions
  always_comb begin
    positions = '0;
    for (int i = 0; i < 26; i++) begin
      positions[data_position(i)] = data[i];
    end
  end

  // check bits
  always_comb begin
    check = '0;
    for (int j = 0; j < 5; j++) begin
      for (int p = 1; p < 32; p++) begin
        if (((p >> j) & 1) == 1) begin
          check[j] = check[j] ^ positions[p];
        end
      end
    end
  end

  // codeword
  always_comb begin
    code[30:0] = positions[31:1];
    for (int j = 0; j < 5; j++) begin
      code[(1 << j) - 1] = check[j];
    end
    code[31] = ^code[30:0];
  end

endmodule
