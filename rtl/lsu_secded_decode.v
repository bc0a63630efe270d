// SEC-DED row-set decoder

module lsu_secded_decode (
  input  wire [31:0] codeword,
  output reg  [25:0] data,
  output wire        single_error,
  output wire        double_error
);

  reg [4:0]  syndrome;
  reg [31:0] corrected;
  wire       parity = ^codeword;

  integer position;
  integer data_index;
  integer bit_index;

  // Form the syndrome from the positions of the set bits
  always @* begin
    syndrome = 5'b0;
    for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin
      for (position = 1; position < 32; position = position + 1) begin
        if (((position >> bit_index) & 1) != 0) begin
          syndrome[bit_index] = syndrome[bit_index] ^ codeword[position];
        end
      end
    end
  end

  // Flip the bit at the syndrome when the parity shows one error
  always @* begin
    for (position = 0; position < 32; position = position + 1) begin
      corrected[position] = codeword[position] ^ (parity & (syndrome == position[4:0]));
    end
  end

  // Gather the data positions
  always @* begin
    data = 26'b0;
    data_index = 0;
    for (position = 3; position < 32; position = position + 1) begin
      if ((position & (position - 1)) != 0) begin
        data[data_index] = corrected[position];
        data_index = data_index + 1;
      end
    end
  end

  assign single_error = parity;
  assign double_error = ~parity & (syndrome != 5'b0);

endmodule
