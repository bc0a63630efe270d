// Slice SEC-DED decode stage

module lsu_slice_decode_stage #(
  parameter PENDING_ENTRIES = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire [256*PENDING_ENTRIES-1:0] read_word,

  input  wire         access_valid,
  input  wire         access_read,
  input  wire         access_first,
  input  wire         access_last,
  input  wire [5:0]   access_warp,
  input  wire         access_write,
  input  wire [1:0]   access_entry,
  input  wire         access_entry_valid,
  input  wire [3:0]   access_snapshot,
  input  wire [4:0]   access_tag,
  input  wire [7:0]   access_bank_valid,
  input  wire [87:0]  access_bank_row,
  input  wire [255:0] access_bank_lanes,

  output reg  [200*PENDING_ENTRIES-1:0] snapshot_row_set,
  output reg  [5:0]   ecc_single,
  output reg  [5:0]   ecc_double,

  output reg          compare_valid,
  output reg          compare_first,
  output reg          compare_last,
  output reg  [5:0]   compare_warp,
  output reg          compare_write,
  output reg  [1:0]   compare_entry,
  output reg          compare_entry_valid,
  output reg  [4:0]   compare_tag,
  output reg  [7:0]   compare_bank_valid,
  output reg  [87:0]  compare_bank_row,
  output reg  [255:0] compare_bank_lanes
);

  localparam CODES = 8 * PENDING_ENTRIES;

  wire                  read_done = access_valid & access_read;
  wire [200*PENDING_ENTRIES-1:0] decoded_row_set;
  wire [CODES-1:0]      single_error;
  wire [CODES-1:0]      double_error;

  // Decode every codeword of the snapshot entries
  genvar entry;
  genvar bank;
  generate
    for (entry = 0; entry < PENDING_ENTRIES; entry = entry + 1) begin : g_entry
      for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
        localparam CODE = 8 * entry + bank;
        wire [25:0] data;
        wire        single;
        wire        double;
        wire        taken = read_done & access_snapshot[entry];

        lsu_secded_decode u_decode (
          .codeword(read_word[32 * CODE +: 32]),
          .data(data),
          .single_error(single),
          .double_error(double)
        );

        // Leave entries outside the snapshot empty, and let a double error stand for every row
        assign decoded_row_set[25 * CODE +: 25] = {25{taken}} & {data[24] | double, data[23:0]};
        assign single_error[CODE] = taken & single;
        assign double_error[CODE] = taken & double;
      end
    end
  endgenerate

  // Hold the snapshot from a load's first group through its last
  wire snapshot_clk;

  lsu_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(read_done),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always @(posedge snapshot_clk) begin
    snapshot_row_set <= decoded_row_set;
  end

  // Count the codewords read with an error a cycle later, to keep the adders off the SRAM path
  reg [CODES-1:0] single_flag;
  reg [CODES-1:0] double_flag;
  reg [5:0]       single_count;
  reg [5:0]       double_count;
  integer code;

  always @(posedge clk) begin
    single_flag <= single_error;
    double_flag <= double_error;
  end

  always @* begin
    single_count = 6'd0;
    double_count = 6'd0;
    for (code = 0; code < CODES; code = code + 1) begin
      single_count = single_count + {5'd0, single_flag[code]};
      double_count = double_count + {5'd0, double_flag[code]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ecc_single <= 6'd0;
      ecc_double <= 6'd0;
    end else begin
      ecc_single <= single_count;
      ecc_double <= double_count;
    end
  end

  // Register the group with the snapshot
  wire compare_clk;

  lsu_clock_gate u_compare_gate (
    .clk(clk),
    .enable(access_valid),
    .test_enable(scan_en),
    .gated_clk(compare_clk)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= access_valid;
    end
  end

  always @(posedge compare_clk) begin
    compare_first <= access_first;
    compare_last <= access_last;
    compare_warp <= access_warp;
    compare_write <= access_write;
    compare_entry <= access_entry;
    compare_entry_valid <= access_entry_valid;
    compare_tag <= access_tag;
    compare_bank_valid <= access_bank_valid;
    compare_bank_row <= access_bank_row;
    compare_bank_lanes <= access_bank_lanes;
  end

endmodule
