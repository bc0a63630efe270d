// Lane prefix adder

module lsu_frontend_adder (
  input  wire [31:0] a,
  input  wire [31:0] b,
  output wire [31:0] sum,
  output wire [32:0] carry
);

  wire [31:0] generate0;
  wire [31:0] propagate0;
  // Keep every prefix level, or synthesis folds the tree back into a ripple chain
  (* keep *) wire [31:0] generate1;
  (* keep *) wire [31:0] propagate1;
  (* keep *) wire [31:0] generate2;
  (* keep *) wire [31:0] propagate2;
  (* keep *) wire [31:0] generate3;
  (* keep *) wire [31:0] propagate3;
  (* keep *) wire [31:0] generate4;
  (* keep *) wire [31:0] propagate4;
  (* keep *) wire [31:0] generate5;
  (* keep *) wire [31:0] propagate5;

  assign generate0 = a & b;
  assign propagate0 = a ^ b;

  // Combine blocks of 1, 2, 4, 8 and 16 bits (Sklansky)
  genvar position;
  generate
    for (position = 0; position < 32; position = position + 1) begin : g_prefix
      if (position % 2 == 1) begin : g_level1
        assign generate1[position] = generate0[position] | (propagate0[position] & generate0[position - 1]);
        assign propagate1[position] = propagate0[position] & propagate0[position - 1];
      end else begin : g_pass1
        assign generate1[position] = generate0[position];
        assign propagate1[position] = propagate0[position];
      end

      if ((position / 2) % 2 == 1) begin : g_level2
        assign generate2[position] = generate1[position] | (propagate1[position] & generate1[(position / 2) * 2 - 1]);
        assign propagate2[position] = propagate1[position] & propagate1[(position / 2) * 2 - 1];
      end else begin : g_pass2
        assign generate2[position] = generate1[position];
        assign propagate2[position] = propagate1[position];
      end

      if ((position / 4) % 2 == 1) begin : g_level3
        assign generate3[position] = generate2[position] | (propagate2[position] & generate2[(position / 4) * 4 - 1]);
        assign propagate3[position] = propagate2[position] & propagate2[(position / 4) * 4 - 1];
      end else begin : g_pass3
        assign generate3[position] = generate2[position];
        assign propagate3[position] = propagate2[position];
      end

      if ((position / 8) % 2 == 1) begin : g_level4
        assign generate4[position] = generate3[position] | (propagate3[position] & generate3[(position / 8) * 8 - 1]);
        assign propagate4[position] = propagate3[position] & propagate3[(position / 8) * 8 - 1];
      end else begin : g_pass4
        assign generate4[position] = generate3[position];
        assign propagate4[position] = propagate3[position];
      end

      if ((position / 16) % 2 == 1) begin : g_level5
        assign generate5[position] = generate4[position] | (propagate4[position] & generate4[15]);
        assign propagate5[position] = propagate4[position] & propagate4[15];
      end else begin : g_pass5
        assign generate5[position] = generate4[position];
        assign propagate5[position] = propagate4[position];
      end
    end
  endgenerate

  assign carry = {generate5, 1'b0};
  assign sum = propagate0 ^ carry[31:0];

endmodule
