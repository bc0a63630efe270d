// Slice input FIFO

module lsu_slice_fifo (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [1:0]   slice_id,

  input  wire         bc_valid,
  input  wire [5:0]   bc_warp,
  input  wire         bc_write,
  input  wire [1:0]   bc_entry,
  input  wire         bc_entry_valid,
  input  wire [3:0]   bc_snapshot,
  input  wire [4:0]   bc_tag,
  input  wire [31:0]  bc_lane_valid,
  input  wire [159:0] bc_lane_bank,
  input  wire [351:0] bc_lane_row,

  input  wire         pop,
  output wire         head_valid,
  output wire [5:0]   head_warp,
  output wire         head_write,
  output wire [1:0]   head_entry,
  output wire         head_entry_valid,
  output wire [3:0]   head_snapshot,
  output wire [4:0]   head_tag,
  output wire [351:0] head_row,
  output wire [255:0] next_lanes,

  output reg          credit
);

  localparam DEPTH = 4;
  localparam WIDTH = 19 + 352;

  reg [2:0] count;

  // Split the lanes by bank of this slice
  reg [255:0] bc_bank_lanes;
  integer bank;
  integer lane;

  always @* begin
    for (bank = 0; bank < 8; bank = bank + 1) begin
      for (lane = 0; lane < 32; lane = lane + 1) begin
        bc_bank_lanes[32 * bank + lane] = bc_valid & bc_lane_valid[lane] & (bc_lane_bank[5 * lane +: 5] == {slice_id, bank[2:0]});
      end
    end
  end

  wire [WIDTH-1:0] bc_word = {bc_warp, bc_write, bc_entry, bc_entry_valid, bc_snapshot, bc_tag, bc_lane_row};

  // Keep the head in entry 0 so that the serializer reads it without a multiplexer.
  // An entry takes the one above it when the head leaves, else the broadcast when it is the next free one.
  // The serializer holds the head's lanes itself, so entry 0 has none.
  wire [WIDTH-1:0] entry_word  [0:DEPTH];
  wire [255:0]     entry_lanes [1:DEPTH];

  assign entry_word[DEPTH] = {WIDTH{1'b0}};
  assign entry_lanes[DEPTH] = 256'b0;

  genvar slot;
  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_entry
      wire             entry_clk;
      reg  [WIDTH-1:0] word;
      wire             shift_in = (count > slot + 1);
      wire             fill = bc_valid & (pop ? (count == slot + 1) : (count == slot));

      lsu_clock_gate u_gate (
        .clk(clk),
        .enable((pop & shift_in) | fill),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= shift_in ? entry_word[slot + 1] : bc_word;
      end

      assign entry_word[slot] = word;

      if (slot > 0) begin : g_lanes
        reg [255:0] lanes;

        always @(posedge entry_clk) begin
          lanes <= shift_in ? entry_lanes[slot + 1] : bc_bank_lanes;
        end

        assign entry_lanes[slot] = lanes;
      end
    end
  endgenerate

  // Count the entries
  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      credit <= 1'b0;
    end else begin
      count <= count + {2'b0, bc_valid} - {2'b0, pop};
      credit <= pop;
    end
  end

  // Read the head, and the lanes of the instruction behind it
  assign head_valid = (count != 3'd0);
  assign {head_warp, head_write, head_entry, head_entry_valid, head_snapshot, head_tag, head_row} = entry_word[0];
  assign next_lanes = (count > 3'd1) ? entry_lanes[1] : bc_bank_lanes;

endmodule
