// Front-end lane address

module lsu_frontend_lane (
  input  wire [31:0] base_xor_imm,
  input  wire [31:0] base_and_imm,
  input  wire [31:0] base_or_imm,
  input  wire [31:0] offset,
  input  wire [13:0] window,
  input  wire [2:0]  upper_match,
  output wire [29:0] address,
  output wire [1:0]  carry,
  output wire        window_hit
);

  wire [31:0] partial_sum;
  wire [31:0] partial_carry;
  wire [31:0] shifted_carry;
  wire [31:0] total;
  wire [32:0] total_carry;
  wire [13:0] expected_carry;
  wire [13:0] bit_match;
  wire        middle_match;
  wire        hit_without_carry;
  wire        hit_with_carry;
  wire        window_carry;
  wire [1:0]  window_step;
  wire        upper_hit;

  // Reduce base, immediate and offset to two operands
  assign partial_sum = base_xor_imm ^ offset;
  assign partial_carry = base_and_imm | (base_or_imm & offset);
  assign shifted_carry = {partial_carry[30:0], 1'b0};

  lsu_frontend_adder u_adder (
    .a(partial_sum),
    .b(shifted_carry),
    .sum(total),
    .carry(total_carry)
  );

  assign address = total[31:2];

  // Count the carries into bit 32, which pick one of the three upper candidates
  assign carry = {total_carry[32] & partial_carry[31], total_carry[32] ^ partial_carry[31]};

  // Compare bits 31:18 with the window without waiting for the sum.
  // Each bit checks the carry that the bit below must produce if all lower bits match.
  genvar position;
  generate
    for (position = 1; position < 14; position = position + 1) begin : g_expected
      assign expected_carry[position] = (partial_sum[17+position] & shifted_carry[17+position]) | ((partial_sum[17+position] | shifted_carry[17+position]) & ~window[position-1]);
    end
  endgenerate

  assign expected_carry[0] = 1'b0;
  assign bit_match = ~(partial_sum[31:18] ^ shifted_carry[31:18] ^ expected_carry ^ window);
  assign middle_match = &bit_match[13:1];

  // Carry into bit 32 when bits 31:18 match
  assign window_carry = (partial_sum[31] & shifted_carry[31]) | ((partial_sum[31] | shifted_carry[31]) & ~window[13]);
  assign window_step = {window_carry & partial_carry[31], window_carry ^ partial_carry[31]};

  // Select the upper comparison for that carry
  assign upper_hit = window_step[1] ? upper_match[2] : (window_step[0] ? upper_match[1] : upper_match[0]);

  // Let the carry into bit 18, the last signal to settle, pick between two prepared results
  assign hit_without_carry = middle_match & upper_hit & bit_match[0];
  assign hit_with_carry = middle_match & upper_hit & ~bit_match[0];
  assign window_hit = total_carry[18] ? hit_with_carry : hit_without_carry;

endmodule
