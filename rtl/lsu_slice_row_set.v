// Store row-set builder

module lsu_slice_row_set (
  input  wire         clk,
  input  wire         scan_en,

  input  wire         group_valid,
  input  wire         group_first,
  input  wire         group_last,
  input  wire         group_write,
  input  wire         group_entry_valid,
  input  wire [7:0]   group_bank_valid,
  input  wire [87:0]  group_bank_row,

  output wire [255:0] write_word
);

  // Row set per bank: {overflow, second valid, second row, first valid, first row}
  wire        accumulator_clk;
  reg [199:0] accumulator;
  reg [199:0] row_set;
  reg [24:0]  current;
  integer bank;

  // Add this group's row to the next free slot of each bank
  always @* begin
    for (bank = 0; bank < 8; bank = bank + 1) begin
      current = group_first ? 25'b0 : accumulator[25 * bank +: 25];
      if (group_bank_valid[bank]) begin
        if (!current[11]) begin
          current[11:0] = {1'b1, group_bank_row[11 * bank +: 11]};
        end else if (!current[23]) begin
          current[23:12] = {1'b1, group_bank_row[11 * bank +: 11]};
        end else begin
          current[24] = 1'b1;
        end
      end
      row_set[25 * bank +: 25] = current;
    end
  end

  // Hold the row sets between the groups of a store
  lsu_clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(group_valid & group_write & group_entry_valid & ~group_last),
    .test_enable(scan_en),
    .gated_clk(accumulator_clk)
  );

  always @(posedge accumulator_clk) begin
    accumulator <= row_set;
  end

  // Encode one codeword per bank
  genvar code;
  generate
    for (code = 0; code < 8; code = code + 1) begin : g_encode
      lsu_secded_encode u_encode (
        .data({1'b0, row_set[25 * code +: 25]}),
        .codeword(write_word[32 * code +: 32])
      );
    end
  endgenerate

endmodule
