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
  localparam LANE_SLOTS = DEPTH - 1;
  localparam WIDTH = 19 + 352;

  // Copies of the head pointer, each selecting one share of the head word
  // The head pointer starts the serializer's loop, and alone it needed five
  // buffer levels to reach the 371 bits of the head multiplexer. The copies
  // step with head_slot and never differ from it.
  localparam HEAD_COPIES = 8;
  localparam HEAD_SHARE = (WIDTH + HEAD_COPIES - 1) / HEAD_COPIES;

  reg [2:0] count;

  // The count is 4 at most, so its top bit alone says that the FIFO is full
  wire      full = count[2];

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

  // Slot pointers, one-hot
  // An instruction stays in the slot that it was written to, so that no slot's clock gate waits for the
  // serializer's pop. The serializer holds the head's lanes itself, so three lane slots cover the entries behind it.
  // The slot at the write pointer is free unless the FIFO is full, and it loads the broadcast bus in every
  // cycle until a valid broadcast moves the pointer on: its clock gate's enable comes from registers alone,
  // where with the broadcast's valid in it the enable missed setup by 0.133 ns at SS (bc_in_valid to
  // u_fifo.g_entry[0].u_gate.u_icg_copy1/ENA, run signoff-13). The credits never send to a full FIFO
  // (Partition interfaces, section Credits), so no broadcast is lost by the full slot's closed gate.
  reg [DEPTH-1:0]      write_slot;
  reg [DEPTH-1:0]      head_slot;
  reg [DEPTH*HEAD_COPIES-1:DEPTH] head_copy;
  reg [LANE_SLOTS-1:0] lane_write_slot;
  reg [LANE_SLOTS-1:0] lane_next_slot;

  wire [WIDTH-1:0] slot_word  [0:DEPTH-1];
  wire [255:0]     slot_lanes [0:LANE_SLOTS-1];

  genvar slot;
  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_entry
      wire             entry_clk;
      reg  [WIDTH-1:0] word;

      lsu_clock_gate u_gate (
        .clk(clk),
        .enable(write_slot[slot] & ~full),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= bc_word;
      end

      assign slot_word[slot] = word;
    end

    for (slot = 0; slot < LANE_SLOTS; slot = slot + 1) begin : g_lane_slot
      wire        lane_clk;
      reg [255:0] lanes;

      lsu_clock_gate u_gate (
        .clk(clk),
        .enable(lane_write_slot[slot] & ~full),
        .test_enable(scan_en),
        .gated_clk(lane_clk)
      );

      always @(posedge lane_clk) begin
        lanes <= bc_bank_lanes;
      end

      assign slot_lanes[slot] = lanes;
    end
  endgenerate

  // Count the entries and move the pointers
  integer copy;

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      credit <= 1'b0;
      write_slot <= 4'b0001;
      head_slot <= 4'b0001;
      for (copy = 1; copy < HEAD_COPIES; copy = copy + 1) begin
        head_copy[DEPTH * copy +: DEPTH] <= 4'b0001;
      end
      lane_write_slot <= 3'b001;
      lane_next_slot <= 3'b010;
    end else begin
      count <= count + {2'b0, bc_valid} - {2'b0, pop};
      credit <= pop;

      if (bc_valid) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
        lane_write_slot <= {lane_write_slot[LANE_SLOTS-2:0], lane_write_slot[LANE_SLOTS-1]};
      end

      if (pop) begin
        head_slot <= {head_slot[DEPTH-2:0], head_slot[DEPTH-1]};
        for (copy = 1; copy < HEAD_COPIES; copy = copy + 1) begin
          head_copy[DEPTH * copy +: DEPTH] <= {head_copy[DEPTH * copy +: DEPTH-1], head_copy[DEPTH * copy + DEPTH - 1]};
        end
        lane_next_slot <= {lane_next_slot[LANE_SLOTS-2:0], lane_next_slot[LANE_SLOTS-1]};
      end
    end
  end

  // Select the head, and the lanes of the instruction behind it
  wire [DEPTH*HEAD_COPIES-1:0] head_select = {head_copy, head_slot};
  reg  [WIDTH-1:0]             head_word;
  reg  [DEPTH-1:0]             select;
  reg  [255:0]                 lanes_behind;
  integer index;
  integer position;

  always @* begin
    head_word = {WIDTH{1'b0}};
    for (position = 0; position < WIDTH; position = position + 1) begin
      select = head_select[DEPTH * (position / HEAD_SHARE) +: DEPTH];
      for (index = 0; index < DEPTH; index = index + 1) begin
        head_word[position] = head_word[position] | (select[index] & slot_word[index][position]);
      end
    end

    lanes_behind = 256'b0;
    for (index = 0; index < LANE_SLOTS; index = index + 1) begin
      lanes_behind = lanes_behind | ({256{lane_next_slot[index]}} & slot_lanes[index]);
    end
  end

  assign head_valid = (count != 3'd0);
  assign {head_warp, head_write, head_entry, head_entry_valid, head_snapshot, head_tag, head_row} = head_word;
  assign next_lanes = (count > 3'd1) ? lanes_behind : bc_bank_lanes;

endmodule
