// Front-end window upper compare

module lsu_frontend_window (
  input  wire [15:0] base_upper,
  input  wire        negative,
  input  wire [15:0] window_upper,
  output wire [15:0] upper0,
  output wire [15:0] upper1,
  output wire [15:0] upper2,
  output wire [2:0]  upper_match
);

  wire [15:0] ones_below;
  wire [15:0] zeros_below;
  wire [15:0] ones_above_first;
  wire [15:0] base_plus_one;
  wire [15:0] base_minus_one;
  wire [15:0] base_plus_two;

  // Keep the doubling steps, or synthesis folds them into a chain
  (* keep *) wire [15:0] ones1;
  (* keep *) wire [15:0] ones2;
  (* keep *) wire [15:0] ones3;
  (* keep *) wire [15:0] ones4;
  (* keep *) wire [15:0] zeros1;
  (* keep *) wire [15:0] zeros2;
  (* keep *) wire [15:0] zeros3;
  (* keep *) wire [15:0] zeros4;
  (* keep *) wire [15:0] upper_ones1;
  (* keep *) wire [15:0] upper_ones2;
  (* keep *) wire [15:0] upper_ones3;
  (* keep *) wire [15:0] upper_ones4;

  // Flip masks for the increments and the decrement, from the bits below each position
  assign ones1 = {base_upper[14:0], 1'b1} & {base_upper[13:0], 2'b11};
  assign ones2 = ones1 & {ones1[13:0], 2'b11};
  assign ones3 = ones2 & {ones2[11:0], 4'hF};
  assign ones4 = ones3 & {ones3[7:0], 8'hFF};
  assign ones_below = ones4;

  assign zeros1 = {~base_upper[14:0], 1'b1} & {~base_upper[13:0], 2'b11};
  assign zeros2 = zeros1 & {zeros1[13:0], 2'b11};
  assign zeros3 = zeros2 & {zeros2[11:0], 4'hF};
  assign zeros4 = zeros3 & {zeros3[7:0], 8'hFF};
  assign zeros_below = zeros4;

  assign upper_ones1 = {base_upper[14:1], 2'b11} & {base_upper[13:1], 3'b111};
  assign upper_ones2 = upper_ones1 & {upper_ones1[13:0], 2'b11};
  assign upper_ones3 = upper_ones2 & {upper_ones2[11:0], 4'hF};
  assign upper_ones4 = upper_ones3 & {upper_ones3[7:0], 8'hFF};
  assign ones_above_first = {upper_ones4[15:1], 1'b0};

  assign base_plus_one = base_upper ^ ones_below;
  assign base_minus_one = base_upper ^ zeros_below;
  assign base_plus_two = base_upper ^ ones_above_first;

  // Upper address bits for a lane carry of 0, 1 and 2, after the immediate's sign
  assign upper0 = negative ? base_minus_one : base_upper;
  assign upper1 = negative ? base_upper : base_plus_one;
  assign upper2 = negative ? base_plus_one : base_plus_two;

  assign upper_match[0] = (upper0 == window_upper);
  assign upper_match[1] = (upper1 == window_upper);
  assign upper_match[2] = (upper2 == window_upper);

endmodule
