// Front-end input skid buffer

module lsu_frontend_skid (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire          cfg_valid,
  input  wire          col_valid,
  output reg           col_ready,
  input  wire [5:0]    col_warp,
  input  wire [2:0]    col_opcode,
  input  wire [47:0]   col_base,
  input  wire [31:0]   col_imm,
  input  wire [1023:0] col_offset,
  input  wire [31:0]   col_mask,
  input  wire          advance,
  input  wire          blocked,
  output reg           head_valid,
  output wire [5:0]    head_warp,
  output wire [2:0]    head_opcode,
  output wire [47:0]   head_base,
  output wire [31:0]   head_imm,
  output wire [1023:0] head_offset,
  output wire [31:0]   head_mask,
  output wire [95:0]   head_base_copy,
  output wire [95:0]   head_imm_copy
);

  localparam WIDTH = 1145;

  reg              tail_valid;
  reg [WIDTH-1:0]  head;
  reg [WIDTH-1:0]  tail;
  reg [191:0]      head_copy;

  wire [WIDTH-1:0] incoming;
  wire             accept;
  wire             head_load;
  wire             tail_load;
  wire             head_valid_next;
  wire             tail_valid_next;
  wire             head_clk;
  wire             tail_clk;

  assign incoming = {col_warp, col_opcode, col_base, col_imm, col_offset, col_mask};
  assign accept = col_valid & col_ready;

  // Refill the head from the tail first, so that order is kept
  assign head_load = (accept & ~head_valid) | (advance & (tail_valid | accept));
  assign tail_load = accept & head_valid & ~advance;

  assign head_valid_next = tail_valid | accept | (head_valid & ~advance);
  assign tail_valid_next = (tail_valid & ~advance) | tail_load;

  // Occupancy
  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
    end
  end

  // Keep ready low while a store waits for a free entry, as well as for a full buffer
  always @(posedge clk) begin
    if (!rst_n) begin
      col_ready <= 1'b0;
    end else begin
      col_ready <= cfg_valid & ~tail_valid_next & ~blocked;
    end
  end

  // Entry clocks
  lsu_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  lsu_clock_gate u_tail_gate (
    .clk(clk),
    .enable(tail_load),
    .test_enable(scan_en),
    .gated_clk(tail_clk)
  );

  // Capture straight from the collector pins
  always @(posedge head_clk) begin
    head <= tail_valid ? tail : incoming;
  end

  // Copy base and immediate bits 31:0 for lane groups 1 to 3; the head itself feeds group 0.
  // Each bit feeds every lane adder, and one flop cannot drive all 32 in time.
  always @(posedge head_clk) begin
    head_copy <= tail_valid ? {3{tail[1119:1088], tail[1087:1056]}} : {3{col_base[31:0], col_imm}};
  end

  always @(posedge tail_clk) begin
    tail <= incoming;
  end

  assign head_warp = head[1144:1139];
  assign head_opcode = head[1138:1136];
  assign head_base = head[1135:1088];
  assign head_imm = head[1087:1056];
  assign head_offset = head[1055:32];
  assign head_mask = head[31:0];

  genvar group;
  generate
    for (group = 0; group < 3; group = group + 1) begin : g_copy
      assign head_base_copy[32*group+31:32*group] = head_copy[64*group+63:64*group+32];
      assign head_imm_copy[32*group+31:32*group] = head_copy[64*group+31:64*group];
    end
  endgenerate

endmodule
