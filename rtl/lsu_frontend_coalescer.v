// Front-end line coalescer

module lsu_frontend_coalescer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         load,
  input  wire         capture,
  input  wire [31:0]  load_lanes,
  input  wire [863:0] load_key,
  input  wire [159:0] load_word,
  input  wire [47:0]  load_upper,
  input  wire [5:0]   load_warp,
  input  wire         load_write,
  input  wire [4:0]   load_tag,
  output wire         free,
  output reg          lrq_valid,
  output reg  [40:0]  lrq_addr,
  output reg  [31:0]  lrq_lanes,
  output reg  [159:0] lrq_word,
  output reg          lrq_write,
  output reg  [5:0]   lrq_warp,
  output reg          lrq_last,
  output reg          cpl_valid,
  output reg  [4:0]   cpl_tag,
  output reg  [5:0]   cpl_warp
);

  reg          busy;
  reg [31:0]   remaining;
  reg [31:0]   select;
  reg [863:0]  key;
  reg [159:0]  word;
  reg [47:0]   upper;
  reg [5:0]    warp;
  reg          write;
  reg [4:0]    tag;

  wire         lane_clk;
  wire         request_clk;
  wire [26:0]  key_select;
  wire         select_valid;
  wire [31:0]  match;
  wire [31:0]  rest;
  wire [31:0]  rest_first;
  wire [31:0]  load_first;
  wire         finish;
  wire         request;
  wire [15:0]  upper_select;
  wire [40:0]  line;
  wire [159:0] served_word;

  // Lane data of the instruction, gated on a candidate and taken on a load
  // The load decision depends on this cycle's match, too late for a gate enable, so it selects the
  // data and the gate opens for every cycle with a candidate.
  lsu_clock_gate u_lane_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  always @(posedge lane_clk) begin
    key <= load ? load_key : key;
    word <= load ? load_word : word;
    upper <= load ? load_upper : upper;
    warp <= load ? load_warp : warp;
    write <= load ? load_write : write;
    tag <= load ? load_tag : tag;
  end

  // Select the key of the lowest remaining lane
  genvar lane;
  genvar position;
  generate
    for (position = 0; position < 27; position = position + 1) begin : g_select
      wire [31:0] column;
      for (lane = 0; lane < 32; lane = lane + 1) begin : g_column
        assign column[lane] = key[27*lane+position];
      end
      assign key_select[position] = |(select & column);
    end
  endgenerate

  // Serve every remaining lane of that line
  assign select_valid = |(select & remaining);

  generate
    for (lane = 0; lane < 32; lane = lane + 1) begin : g_match
      assign match[lane] = select_valid & remaining[lane] & (key[27*lane+26:27*lane] == key_select);
      assign served_word[5*lane+4:5*lane] = {5{match[lane]}} & word[5*lane+4:5*lane];
    end
  endgenerate

  assign rest = remaining & ~match;
  assign request = busy & select_valid;
  assign finish = busy & ~(|rest);
  assign free = ~busy | ~(|rest);

  lsu_frontend_first u_first (
    .lanes(rest),
    .first(rest_first)
  );

  // Start at the lowest global lane
  // Finding it on the classified lanes lengthens only the load path into
  // the selection, which has slack, and keeps the find-first off the loop.
  lsu_frontend_first u_load_first (
    .lanes(load_lanes),
    .first(load_first)
  );

  // Remaining lanes and their lowest lane
  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= load | (busy & (|rest));
    end
  end

  always @(posedge clk) begin
    remaining <= load ? load_lanes : rest;
    select <= load ? load_first : rest_first;
  end

  // Line address from the upper bits for the lane's carry count
  assign upper_select = key_select[26] ? upper[47:32] : (key_select[25] ? upper[31:16] : upper[15:0]);
  assign line = {upper_select, key_select[24:0]};

  // Line request stage, held at zero between requests
  lsu_clock_gate u_request_gate (
    .clk(clk),
    .enable(request | lrq_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always @(posedge request_clk) begin
    lrq_addr <= {41{request}} & line;
    lrq_lanes <= {32{request}} & match;
    lrq_word <= {160{request}} & served_word;
    lrq_write <= request & write;
    lrq_warp <= {6{request}} & warp;
    lrq_last <= request & finish;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      lrq_valid <= 1'b0;
      cpl_valid <= 1'b0;
    end else begin
      lrq_valid <= request;
      cpl_valid <= finish;
    end
  end

  // Completion, one per instruction in order
  always @(posedge clk) begin
    cpl_tag <= {5{finish}} & tag;
    cpl_warp <= {6{finish}} & warp;
  end

endmodule
