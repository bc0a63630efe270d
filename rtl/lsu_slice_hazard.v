// Slice hazard compare and bank requests

module lsu_slice_hazard #(
  parameter PENDING_ENTRIES = 4
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire [200*PENDING_ENTRIES-1:0] snapshot_row_set,

  input  wire         compare_valid,
  input  wire         compare_first,
  input  wire         compare_last,
  input  wire [5:0]   compare_warp,
  input  wire         compare_write,
  input  wire [1:0]   compare_entry,
  input  wire         compare_entry_valid,
  input  wire [4:0]   compare_tag,
  input  wire [7:0]   compare_bank_valid,
  input  wire [87:0]  compare_bank_row,
  input  wire [255:0] compare_bank_lanes,

  output reg  [7:0]   bank_valid,
  output reg  [87:0]  bank_row,
  output reg  [255:0] bank_lanes,
  output reg          bank_done,
  output reg          bank_write,
  output reg  [5:0]   bank_warp,
  output reg  [1:0]   bank_entry,
  output reg  [4:0]   bank_tag,

  output reg          cpl_valid,
  output reg  [4:0]   cpl_tag,
  output reg  [31:0]  cpl_replay
);

  // Match each bank's row against the row sets of the snapshot
  reg [7:0]  hit;
  reg [24:0] row_set;
  reg [10:0] row;
  integer bank;
  integer entry;

  always @* begin
    for (bank = 0; bank < 8; bank = bank + 1) begin
      row = compare_bank_row[11 * bank +: 11];
      hit[bank] = 1'b0;
      for (entry = 0; entry < PENDING_ENTRIES; entry = entry + 1) begin
        row_set = snapshot_row_set[25 * (8 * entry + bank) +: 25];
        hit[bank] = hit[bank] | row_set[24] | (row_set[11] & (row_set[10:0] == row)) | (row_set[23] & (row_set[22:12] == row));
      end
    end
  end

  // Suppress the hits of a load and replay their lanes
  wire [7:0] request = {8{compare_valid}} & compare_bank_valid;
  wire [7:0] suppress = {8{~compare_write}} & request & hit;
  wire [7:0] issue = request & ~suppress;
  wire       done = compare_valid & compare_last;
  wire       active = (|issue) | done;
  wire       store = active & compare_write & compare_entry_valid;

  reg [87:0]  issue_row;
  reg [255:0] issue_lanes;
  reg [31:0]  hit_lanes;

  always @* begin
    hit_lanes = 32'b0;
    for (bank = 0; bank < 8; bank = bank + 1) begin
      issue_row[11 * bank +: 11] = {11{issue[bank]}} & compare_bank_row[11 * bank +: 11];
      issue_lanes[32 * bank +: 32] = {32{issue[bank]}} & compare_bank_lanes[32 * bank +: 32];
      hit_lanes = hit_lanes | ({32{suppress[bank]}} & compare_bank_lanes[32 * bank +: 32]);
    end
  end

  // Register the requests at the south edge
  always @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= 8'b0;
      bank_done <= 1'b0;
      bank_write <= 1'b0;
    end else begin
      bank_valid <= issue;
      bank_done <= done;
      bank_write <= store;
    end
  end

  always @(posedge clk) begin
    bank_row <= issue_row;
    bank_lanes <= issue_lanes;
    bank_warp <= {6{active}} & compare_warp;
    bank_entry <= {2{store}} & compare_entry;
    bank_tag <= {5{active}} & compare_tag;
  end

  // Gather the replay mask over the groups of an instruction
  reg [31:0] replay;

  always @(posedge clk) begin
    if (compare_valid) begin
      replay <= (compare_first ? 32'b0 : replay) | hit_lanes;
    end
  end

  // Complete in the cycle after the last group
  always @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
    end else begin
      cpl_valid <= bank_done;
    end
  end

  always @(posedge clk) begin
    cpl_tag <= {5{bank_done}} & bank_tag;
    cpl_replay <= {32{bank_done}} & replay;
  end

endmodule
