// SEC-DED row-set encoder

module lsu_secded_encode (
  input  wire [25:0] data,
  output reg  [31:0] codeword
);

  integer position;
  integer data_index;
  integer check;

  always @* begin
    codeword = 32'b0;

    // Place data bits at the positions that are not powers of two
    data_index = 0;
    for (position = 3; position < 32; position = position + 1) begin
      if ((position & (position - 1)) != 0) begin
        codeword[position] = data[data_index];
        data_index = data_index + 1;
      end
    end

    // Set each check bit from the data positions it covers
    for (check = 1; check < 32; check = check * 2) begin
      for (position = 3; position < 32; position = position + 1) begin
        if (((position & check) != 0) && ((position & (position - 1)) != 0)) begin
          codeword[check] = codeword[check] ^ codeword[position];
        end
      end
    end

    // Make the whole word even
    codeword[0] = ^codeword[31:1];
  end

endmodule
