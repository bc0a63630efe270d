// Load-store front end

module lsu_frontend #(
  parameter PENDING_ENTRIES = 4
) (
  input  wire          clk,
  input  wire          rst_n,

  input  wire          col_valid,
  output wire          col_ready,
  input  wire [5:0]    col_warp,
  input  wire [2:0]    col_opcode,
  input  wire [47:0]   col_base,
  input  wire [31:0]   col_imm,
  input  wire [1023:0] col_offset,
  input  wire [31:0]   col_mask,

  input  wire [29:0]   cfg_window,
  input  wire          cfg_window_en,
  input  wire          cfg_valid,

  input  wire          cmt_valid,
  input  wire [5:0]    cmt_warp,
  input  wire [1:0]    cmt_entry,
  input  wire          ack_valid,
  output wire [47:0]   full,
  input  wire [3:0]    credit,

  output wire          bcw_valid,
  output wire [5:0]    bcw_warp,
  output wire          bcw_write,
  output wire [1:0]    bcw_entry,
  output wire          bcw_entry_valid,
  output wire [3:0]    bcw_snapshot,
  output wire [4:0]    bcw_tag,
  output wire [31:0]   bcw_lane_valid,
  output wire [159:0]  bcw_lane_bank,
  output wire [351:0]  bcw_lane_row,

  output wire          bce_valid,
  output wire [5:0]    bce_warp,
  output wire          bce_write,
  output wire [1:0]    bce_entry,
  output wire          bce_entry_valid,
  output wire [3:0]    bce_snapshot,
  output wire [4:0]    bce_tag,
  output wire [31:0]   bce_lane_valid,
  output wire [159:0]  bce_lane_bank,
  output wire [351:0]  bce_lane_row,

  output wire          lrq_valid,
  output wire [40:0]   lrq_addr,
  output wire [31:0]   lrq_lanes,
  output wire [159:0]  lrq_word,
  output wire          lrq_write,
  output wire [5:0]    lrq_warp,
  output wire          lrq_last,

  output wire          cpl_valid,
  output wire [4:0]    cpl_tag,
  output wire [5:0]    cpl_warp,

  input  wire          scan_en,
  input  wire          test_mode,
  input  wire [1:0]    scan_in,
  output wire [1:0]    scan_out
);

  reg  [29:0]   window;
  reg           window_en;
  reg           config_valid;
  reg  [29:0]   window_before;
  reg           window_en_before;
  reg           head_judged;
  reg           head_needed_entry;

  wire          head_valid;
  wire [5:0]    head_warp;
  wire [2:0]    head_opcode;
  wire [47:0]   head_base;
  wire [31:0]   head_imm;
  wire [1023:0] head_offset;
  wire [31:0]   head_mask;
  wire [95:0]   head_base_copy;
  wire [95:0]   head_imm_copy;

  wire [127:0]  base_xor_imm;
  wire [127:0]  base_and_imm;
  wire [127:0]  base_or_imm;
  wire [2:0]    upper_match;
  wire [959:0]  lane_address;
  wire [63:0]   lane_carry;
  wire [31:0]   lane_window;
  wire [31:0]   lane_shared;
  wire [31:0]   lane_global;
  wire [159:0]  lane_bank;
  wire [351:0]  lane_row;
  wire [863:0]  lane_key;
  wire [159:0]  lane_word;

  wire          store;
  wire          space_shared;
  wire          space_global;
  wire          space_generic;
  wire          generic_shared;
  wire          need_entry;
  wire          may_need_entry;
  wire          window_steady;
  wire          judged_free;
  wire [3:0]    head_pending;
  wire          head_full;
  wire [1:0]    free_entry;
  wire [1:0]    entry;
  wire [3:0]    snapshot;
  wire          blocked;
  wire          flow_ready;
  wire          coalescer_free;
  wire          advance;
  wire [4:0]    tag;
  wire [47:0]   upper;

  // Register the window copy at the pins
  always @(posedge clk) begin
    if (!rst_n) begin
      config_valid <= 1'b0;
    end else begin
      config_valid <= cfg_valid;
    end
  end

  always @(posedge clk) begin
    window <= cfg_window;
    window_en <= cfg_window_en;
  end

  // Edge 1
  lsu_frontend_skid u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_valid(config_valid),
    .col_valid(col_valid),
    .col_ready(col_ready),
    .col_warp(col_warp),
    .col_opcode(col_opcode),
    .col_base(col_base),
    .col_imm(col_imm),
    .col_offset(col_offset),
    .col_mask(col_mask),
    .advance(advance),
    .blocked(blocked),
    .head_valid(head_valid),
    .head_warp(head_warp),
    .head_opcode(head_opcode),
    .head_base(head_base),
    .head_imm(head_imm),
    .head_offset(head_offset),
    .head_mask(head_mask),
    .head_base_copy(head_base_copy),
    .head_imm_copy(head_imm_copy)
  );

  // Lane addresses and window hits
  lsu_frontend_window u_window (
    .base_upper(head_base[47:32]),
    .negative(head_imm[31]),
    .window_upper(window[29:14]),
    .upper0(upper[15:0]),
    .upper1(upper[31:16]),
    .upper2(upper[47:32]),
    .upper_match(upper_match)
  );

  // Combine base and immediate once for each group of eight lanes
  assign base_xor_imm = {head_base_copy, head_base[31:0]} ^ {head_imm_copy, head_imm};
  assign base_and_imm = {head_base_copy, head_base[31:0]} & {head_imm_copy, head_imm};
  assign base_or_imm = {head_base_copy, head_base[31:0]} | {head_imm_copy, head_imm};

  genvar lane;
  generate
    for (lane = 0; lane < 32; lane = lane + 1) begin : g_lane
      lsu_frontend_lane u_lane (
        .base_xor_imm(base_xor_imm[32*(lane/8)+31:32*(lane/8)]),
        .base_and_imm(base_and_imm[32*(lane/8)+31:32*(lane/8)]),
        .base_or_imm(base_or_imm[32*(lane/8)+31:32*(lane/8)]),
        .offset(head_offset[32*lane+31:32*lane]),
        .window(window[13:0]),
        .upper_match(upper_match),
        .address(lane_address[30*lane+29:30*lane]),
        .carry(lane_carry[2*lane+1:2*lane]),
        .window_hit(lane_window[lane])
      );

      assign lane_bank[5*lane+4:5*lane] = lane_address[30*lane+4:30*lane];
      assign lane_row[11*lane+10:11*lane] = lane_address[30*lane+15:30*lane+5];
      assign lane_word[5*lane+4:5*lane] = lane_address[30*lane+4:30*lane];
      assign lane_key[27*lane+26:27*lane] = {lane_carry[2*lane+1:2*lane], lane_address[30*lane+29:30*lane+5]};
    end
  endgenerate

  // Classify lanes
  assign store = head_opcode[2];
  assign space_shared = (head_opcode[1:0] == 2'd0);
  assign space_global = (head_opcode[1:0] == 2'd1);
  assign space_generic = (head_opcode[1:0] == 2'd2);
  assign generic_shared = space_generic & window_en;

  assign lane_shared = head_mask & ({32{space_shared}} | ({32{generic_shared}} & lane_window));
  assign lane_global = head_mask & ({32{space_global}} | ({32{space_generic}} & ~({32{window_en}} & lane_window)));

  // Store entries
  lsu_frontend_pending #(
    .ENTRIES(PENDING_ENTRIES)
  ) u_pending (
    .clk(clk),
    .rst_n(rst_n),
    .cmt_valid(cmt_valid),
    .cmt_warp(cmt_warp),
    .cmt_entry(cmt_entry),
    .set_valid(advance & need_entry),
    .set_warp(head_warp),
    .set_entry(free_entry),
    .head_warp(head_warp),
    .head_pending(head_pending),
    .full(full)
  );

  assign need_entry = store & ((space_shared & (|head_mask)) | (generic_shared & (|(head_mask & lane_window))));
  assign head_full = &head_pending[PENDING_ENTRIES-1:0];

  // Stall a generic store on a full warp for one cycle whenever its base can reach the window,
  // then go by the exact need found in that cycle. This keeps the lane adders off the advance path.
  assign may_need_entry = store & (|head_mask) & (space_shared | (generic_shared & (|upper_match)));
  assign window_steady = (window == window_before) & (window_en == window_en_before);
  assign judged_free = head_judged & window_steady & ~head_needed_entry;
  assign blocked = head_valid & may_need_entry & head_full & ~judged_free;

  // Remember the exact need of a head that stays
  always @(posedge clk) begin
    if (!rst_n) begin
      head_judged <= 1'b0;
    end else begin
      head_judged <= head_valid & ~advance;
    end
  end

  always @(posedge clk) begin
    head_needed_entry <= need_entry;
    window_before <= window;
    window_en_before <= window_en;
  end

  // Pick the lowest free entry
  assign free_entry = ~head_pending[0] ? 2'd0 : (~head_pending[1] ? 2'd1 : (~head_pending[2] ? 2'd2 : 2'd3));
  assign entry = {2{need_entry}} & free_entry;
  assign snapshot = {4{~store}} & head_pending;

  // Tags and credits
  lsu_frontend_credit u_credit (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .credit(credit),
    .ack_valid(ack_valid),
    .ready(flow_ready),
    .tag(tag)
  );

  // Edge 2
  assign advance = head_valid & flow_ready & coalescer_free & ~blocked;

  // Drive both side edges from their own copy, each with its own gate near it
  lsu_frontend_broadcast u_broadcast_west (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(advance),
    .capture(head_valid),
    .load_warp(head_warp),
    .load_write(store),
    .load_entry(entry),
    .load_entry_valid(need_entry),
    .load_snapshot(snapshot),
    .load_tag(tag),
    .load_lane_valid(lane_shared),
    .load_lane_bank(lane_bank),
    .load_lane_row(lane_row),
    .valid(bcw_valid),
    .warp(bcw_warp),
    .write(bcw_write),
    .entry(bcw_entry),
    .entry_valid(bcw_entry_valid),
    .snapshot(bcw_snapshot),
    .tag(bcw_tag),
    .lane_valid(bcw_lane_valid),
    .lane_bank(bcw_lane_bank),
    .lane_row(bcw_lane_row)
  );

  lsu_frontend_broadcast u_broadcast_east (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(advance),
    .capture(head_valid),
    .load_warp(head_warp),
    .load_write(store),
    .load_entry(entry),
    .load_entry_valid(need_entry),
    .load_snapshot(snapshot),
    .load_tag(tag),
    .load_lane_valid(lane_shared),
    .load_lane_bank(lane_bank),
    .load_lane_row(lane_row),
    .valid(bce_valid),
    .warp(bce_warp),
    .write(bce_write),
    .entry(bce_entry),
    .entry_valid(bce_entry_valid),
    .snapshot(bce_snapshot),
    .tag(bce_tag),
    .lane_valid(bce_lane_valid),
    .lane_bank(bce_lane_bank),
    .lane_row(bce_lane_row)
  );

  // Line requests
  lsu_frontend_coalescer u_coalescer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(advance),
    .capture(head_valid),
    .load_lanes(lane_global),
    .load_key(lane_key),
    .load_word(lane_word),
    .load_upper(upper),
    .load_warp(head_warp),
    .load_write(store),
    .load_tag(tag),
    .free(coalescer_free),
    .lrq_valid(lrq_valid),
    .lrq_addr(lrq_addr),
    .lrq_lanes(lrq_lanes),
    .lrq_word(lrq_word),
    .lrq_write(lrq_write),
    .lrq_warp(lrq_warp),
    .lrq_last(lrq_last),
    .cpl_valid(cpl_valid),
    .cpl_tag(cpl_tag),
    .cpl_warp(cpl_warp)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 2'b00;

endmodule
