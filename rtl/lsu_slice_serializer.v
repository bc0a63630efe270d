// Slice bank serializer

module lsu_slice_serializer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         bc_valid,

  input  wire         head_valid,
  input  wire [5:0]   head_warp,
  input  wire         head_write,
  input  wire [1:0]   head_entry,
  input  wire         head_entry_valid,
  input  wire [3:0]   head_snapshot,
  input  wire [4:0]   head_tag,
  input  wire [351:0] head_row,
  input  wire [255:0] next_lanes,
  output wire         pop,

  output reg          group_valid,
  output reg          group_first,
  output reg          group_last,
  output reg  [5:0]   group_warp,
  output reg          group_write,
  output reg  [1:0]   group_entry,
  output reg          group_entry_valid,
  output reg  [3:0]   group_snapshot,
  output reg  [4:0]   group_tag,
  output reg  [7:0]   group_bank_valid,
  output reg  [87:0]  group_bank_row,
  output reg  [255:0] group_bank_lanes
);

  reg         busy;
  wire        pending_clk;
  reg [255:0] pending;

  // Serve each bank's lowest lane and every lane with its row
  reg [7:0]   bank_valid;
  reg [87:0]  bank_row;
  reg [255:0] bank_lanes;
  reg [31:0]  lower;
  reg [31:0]  lowest;
  reg [10:0]  row;
  integer bank;
  integer lane;
  integer step;

  always @* begin
    for (bank = 0; bank < 8; bank = bank + 1) begin
      lower = {pending[32 * bank +: 31], 1'b0};
      for (step = 1; step < 32; step = step * 2) begin
        lower = lower | (lower << step);
      end
      lowest = pending[32 * bank +: 32] & ~lower;

      row = 11'b0;
      for (lane = 0; lane < 32; lane = lane + 1) begin
        row = row | ({11{lowest[lane]}} & head_row[11 * lane +: 11]);
      end

      for (lane = 0; lane < 32; lane = lane + 1) begin
        bank_lanes[32 * bank + lane] = pending[32 * bank + lane] & (head_row[11 * lane +: 11] == row);
      end
      bank_valid[bank] = |pending[32 * bank +: 32];
      bank_row[11 * bank +: 11] = row;
    end
  end

  wire [255:0] left_over = pending & ~bank_lanes;
  wire         last = ~|left_over;

  assign pop = head_valid & last;

  // Hold the head's lanes still to serve, and load the next instruction's after the last group.
  // Loading them here rather than selecting them at the head keeps the multiplexer off the loop's start.
  wire take_next = ~head_valid | last;

  lsu_clock_gate u_pending_gate (
    .clk(clk),
    .enable(head_valid | bc_valid),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  always @(posedge pending_clk) begin
    pending <= take_next ? next_lanes : left_over;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (head_valid) begin
      busy <= ~last;
    end
  end

  // Register the group
  wire group_clk;

  lsu_clock_gate u_group_gate (
    .clk(clk),
    .enable(head_valid),
    .test_enable(scan_en),
    .gated_clk(group_clk)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= head_valid;
    end
  end

  always @(posedge group_clk) begin
    group_first <= ~busy;
    group_last <= last;
    group_warp <= head_warp;
    group_write <= head_write;
    group_entry <= head_entry;
    group_entry_valid <= head_entry_valid;
    group_snapshot <= head_snapshot;
    group_tag <= head_tag;
    group_bank_valid <= bank_valid;
    group_bank_row <= bank_row;
    group_bank_lanes <= bank_lanes;
  end

endmodule
