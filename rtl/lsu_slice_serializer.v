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

  // Lanes still to serve
  // pending is the left-over lanes, or, in the cycle after a last group or
  // an idle cycle, the lanes loaded for the next instruction. The two sit
  // in registers of their own, and fresh says which one holds the lanes,
  // so that the last-group test and its select no longer sit between the
  // compare and the lanes' registers: the select moves behind registers,
  // where fresh, held in eight copies of 32 loads each, controls it from
  // the start of the cycle. left_lanes is zero whenever fresh is set, since
  // a last group leaves no lane, so an AND-OR is the whole select.
  reg [255:0] left_lanes;
  reg [255:0] loaded_lanes;
  reg [7:0]   fresh;
  reg [255:0] pending;
  integer     share;

  always @* begin
    for (share = 0; share < 8; share = share + 1) begin
      pending[32 * share +: 32] = left_lanes[32 * share +: 32] | ({32{fresh[share]}} & loaded_lanes[32 * share +: 32]);
    end
  end

  // Serve each bank's lowest lane and every lane with its row
  // A tree of two-way selects finds the lowest remaining lane's row: each
  // node takes its lower half's row when that half holds a remaining lane.
  // Its depth is five selects, whose controls come from OR trees beside it,
  // where a one-hot lowest lane followed by a 32-way AND-OR select took a
  // find-first and a select in series on the serializer's loop. The row is
  // zero in the group register when the bank has no remaining lane.
  reg [7:0]   bank_valid;
  reg [87:0]  bank_row;
  reg [255:0] bank_lanes;
  reg [31:0]  node_valid;
  reg [351:0] node_row;
  reg [31:0]  next_valid;
  reg [351:0] next_row;
  reg [10:0]  lowest_row;
  integer bank;
  integer lane;
  integer size;
  integer node;

  always @* begin
    for (bank = 0; bank < 8; bank = bank + 1) begin
      node_valid = pending[32 * bank +: 32];
      node_row = head_row;
      for (size = 16; size >= 1; size = size / 2) begin
        next_valid = 32'b0;
        next_row = 352'b0;
        for (node = 0; node < size; node = node + 1) begin
          next_valid[node] = node_valid[2 * node] | node_valid[2 * node + 1];
          next_row[11 * node +: 11] = node_valid[2 * node] ? node_row[22 * node +: 11] : node_row[22 * node + 11 +: 11];
        end
        node_valid = next_valid;
        node_row = next_row;
      end
      lowest_row = node_row[10:0];

      for (lane = 0; lane < 32; lane = lane + 1) begin
        bank_lanes[32 * bank + lane] = pending[32 * bank + lane] & (head_row[11 * lane +: 11] == lowest_row);
      end
      bank_valid[bank] = node_valid[0];
      bank_row[11 * bank +: 11] = {11{node_valid[0]}} & lowest_row;
    end
  end

  wire [255:0] left_over = pending & ~bank_lanes;

  wire         last = ~|left_over;

  assign pop = head_valid & last;

  // Hold the head's lanes still to serve, and load the next instruction's after the last group.
  // Loading them here rather than selecting them at the head keeps the FIFO's multiplexer off the loop's start.
  wire take_next = ~head_valid | last;

  // Give each share of the lanes a clock gate of its own
  // The shares' gates take the same clock, enable and test enable, so the
  // registers load as under one gate. With one gate, the eight copies of
  // fresh had one clock and one input, and synthesis merged them into one
  // register of 256 loads, whose buffers took 0.14 ns of the serializer's
  // loop (u_serializer.fresh[0] to u_fifo.lane_next_slot[2], -0.086 ns at
  // SS in run signoff-11). On gates of their own they stay eight.
  genvar share_gate;

  generate
    for (share_gate = 0; share_gate < 8; share_gate = share_gate + 1) begin : g_share
      wire share_clk;

      lsu_clock_gate u_pending_gate (
        .clk(clk),
        .enable(head_valid | bc_valid),
        .test_enable(scan_en),
        .gated_clk(share_clk)
      );

      always @(posedge share_clk) begin
        left_lanes[32 * share_gate +: 32] <= head_valid ? left_over[32 * share_gate +: 32] : 32'b0;
        loaded_lanes[32 * share_gate +: 32] <= next_lanes[32 * share_gate +: 32];
        fresh[share_gate] <= take_next;
      end
    end
  endgenerate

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
