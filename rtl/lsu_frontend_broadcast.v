// Front-end broadcast register

module lsu_frontend_broadcast (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         load,
  input  wire         capture,
  input  wire [5:0]   load_warp,
  input  wire         load_write,
  input  wire [1:0]   load_entry,
  input  wire         load_entry_valid,
  input  wire [3:0]   load_snapshot,
  input  wire [4:0]   load_tag,
  input  wire [31:0]  load_lane_valid,
  input  wire [159:0] load_lane_bank,
  input  wire [351:0] load_lane_row,
  output reg          valid,
  output reg  [5:0]   warp,
  output reg          write,
  output reg  [1:0]   entry,
  output reg          entry_valid,
  output reg  [3:0]   snapshot,
  output reg  [4:0]   tag,
  output reg  [31:0]  lane_valid,
  output reg  [159:0] lane_bank,
  output reg  [351:0] lane_row
);

  // Take the fields in every cycle with a candidate, and mark them valid only on a load
  // The load decision arrives late in the cycle, too late for a gate enable. The slices read the
  // fields only while valid is high.
  wire field_clk;

  lsu_clock_gate u_field_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(field_clk)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= load;
    end
  end

  always @(posedge field_clk) begin
    warp <= load_warp;
    write <= load_write;
    entry <= load_entry;
    entry_valid <= load_entry_valid;
    snapshot <= load_snapshot;
    tag <= load_tag;
    lane_valid <= load_lane_valid;
    lane_bank <= load_lane_bank;
    lane_row <= load_lane_row;
  end

endmodule
