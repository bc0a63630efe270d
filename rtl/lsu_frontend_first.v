// Lowest set lane

module lsu_frontend_first (
  input  wire [31:0] lanes,
  output wire [31:0] first
);

  wire [31:0] below0;

  // Keep the doubling steps, or synthesis folds them into a chain
  (* keep *) wire [31:0] below1;
  (* keep *) wire [31:0] below2;
  (* keep *) wire [31:0] below3;
  (* keep *) wire [31:0] below4;
  (* keep *) wire [31:0] below5;

  // Collect the lanes under each position in five doubling steps
  assign below0 = {lanes[30:0], 1'b0};
  assign below1 = below0 | {below0[30:0], 1'b0};
  assign below2 = below1 | {below1[29:0], 2'b0};
  assign below3 = below2 | {below2[27:0], 4'b0};
  assign below4 = below3 | {below3[23:0], 8'b0};
  assign below5 = below4 | {below4[15:0], 16'b0};

  assign first = lanes & ~below5;

endmodule
