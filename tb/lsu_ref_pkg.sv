// Tarland-LSU reference model

package lsu_ref_pkg;

  localparam int LANES = 32;
  localparam int BANKS = 32;
  localparam int SLICES = 4;
  localparam int SLICE_BANKS = 8;
  localparam int WARPS = 48;
  localparam int ENTRIES = 4;
  localparam int ROWS = 2048;
  localparam int TAGS = 32;

  // Address spaces of col_opcode[1:0]
  localparam logic [1:0] SPACE_SHARED = 2'd0;
  localparam logic [1:0] SPACE_GLOBAL = 2'd1;
  localparam logic [1:0] SPACE_GENERIC = 2'd2;
  localparam logic [1:0] SPACE_RESERVED = 2'd3;

  // Register map
  localparam logic [11:0] REG_WINDOW = 12'h000;
  localparam logic [11:0] REG_ENABLE = 12'h004;
  localparam logic [11:0] REG_ERR_COUNT = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [31:0] WINDOW_RESET = 32'h0;
  localparam logic [31:0] ENABLE_RESET = 32'h2;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  typedef struct packed {
    logic [5:0]    warp;
    logic [2:0]    opcode;
    logic [47:0]   base;
    logic [31:0]   imm;
    logic [1023:0] offset;
    logic [31:0]   mask;
  } instr_t;

  // Core copy of WINDOW and ENABLE
  typedef struct packed {
    logic [29:0] window;
    logic [1:0]  enable;
  } config_t;

  typedef enum int {CODE_CLEAN, CODE_SINGLE, CODE_DOUBLE} code_kind_e;

  // Instruction fields

  function automatic bit is_store(instr_t in);
    /*verilator no_inline_task*/
    return in.opcode[2];
  endfunction

  function automatic logic [1:0] space_of(instr_t in);
    /*verilator no_inline_task*/
    return in.opcode[1:0];
  endfunction

  function automatic logic [47:0] lane_address(instr_t in, int lane);
    /*verilator no_inline_task*/
    logic [47:0] immediate;
    logic [47:0] offset;
    immediate = {{16{in.imm[31]}}, in.imm};
    offset = {16'b0, in.offset[32*lane +: 32]};
    return in.base + immediate + offset;
  endfunction

  function automatic logic [4:0] address_bank(logic [47:0] address);
    /*verilator no_inline_task*/
    return address[6:2];
  endfunction

  function automatic logic [10:0] address_row(logic [47:0] address);
    /*verilator no_inline_task*/
    return address[17:7];
  endfunction

  function automatic logic [40:0] address_line(logic [47:0] address);
    /*verilator no_inline_task*/
    return address[47:7];
  endfunction

  // Choose lane offsets so that each lane reaches a given address
  function automatic instr_t with_offsets(instr_t in, logic [47:0] target [LANES]);
    /*verilator no_inline_task*/
    instr_t result;
    logic [47:0] start;
    logic [47:0] offset;
    result = in;
    start = in.base + {{16{in.imm[31]}}, in.imm};
    for (int lane = 0; lane < LANES; lane++) begin
      offset = target[lane] - start;
      result.offset[32*lane +: 32] = offset[31:0];
    end
    return result;
  endfunction

  // Lane classification

  function automatic void classify(input instr_t in, input config_t core,
                                   output logic [31:0] shared_lanes,
                                   output logic [31:0] global_lanes);
    /*verilator no_inline_task*/
    logic [47:0] address;
    shared_lanes = '0;
    global_lanes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (in.mask[lane]) begin
        address = lane_address(in, lane);
        case (space_of(in))
          SPACE_SHARED: shared_lanes[lane] = 1'b1;
          SPACE_GLOBAL: global_lanes[lane] = 1'b1;
          SPACE_GENERIC: begin
            if (core.enable[0] && address[47:18] == core.window) begin
              shared_lanes[lane] = 1'b1;
            end else begin
              global_lanes[lane] = 1'b1;
            end
          end
          default: ;
        endcase
      end
    end
  endfunction

  // Row sets and their codeword

  function automatic logic [25:0] rowset_add(logic [25:0] rowset, int request, logic [10:0] row);
    /*verilator no_inline_task*/
    logic [25:0] result;
    result = rowset;
    if (request == 0) begin
      result[10:0] = row;
      result[11] = 1'b1;
    end else if (request == 1) begin
      result[22:12] = row;
      result[23] = 1'b1;
    end else begin
      result[24] = 1'b1;
    end
    return result;
  endfunction

  function automatic bit rowset_holds(logic [25:0] rowset, logic [10:0] row);
    /*verilator no_inline_task*/
    if (rowset[24]) return 1'b1;
    if (rowset[11] && rowset[10:0] == row) return 1'b1;
    if (rowset[23] && rowset[22:12] == row) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit is_check_position(int position);
    /*verilator no_inline_task*/
    return position == 0 || (position & (position - 1)) == 0;
  endfunction

  function automatic logic [31:0] secded_encode(logic [25:0] data);
    /*verilator no_inline_task*/
    logic [31:0] code;
    logic parity;
    int bit_index;
    code = '0;
    bit_index = 0;

    // Place data bits
    for (int position = 1; position < 32; position++) begin
      if (!is_check_position(position)) begin
        code[position] = data[bit_index];
        bit_index++;
      end
    end

    // Fill check bits
    for (int check = 1; check < 32; check = check * 2) begin
      parity = 1'b0;
      for (int position = 1; position < 32; position++) begin
        if ((position & check) != 0 && position != check) parity ^= code[position];
      end
      code[check] = parity;
    end

    // Set overall parity
    code[0] = ^code[31:1];
    return code;
  endfunction

  function automatic code_kind_e secded_decode(input logic [31:0] code, output logic [25:0] data);
    /*verilator no_inline_task*/
    logic [31:0] corrected;
    logic [4:0] syndrome;
    logic parity;
    code_kind_e kind;
    int bit_index;
    syndrome = '0;
    for (int position = 1; position < 32; position++) begin
      if (code[position]) syndrome ^= position[4:0];
    end
    parity = ^code;
    corrected = code;
    if (parity) begin
      corrected[syndrome] = ~corrected[syndrome];
      kind = CODE_SINGLE;
    end else if (syndrome != 0) begin
      kind = CODE_DOUBLE;
    end else begin
      kind = CODE_CLEAN;
    end

    // Gather data bits
    data = '0;
    bit_index = 0;
    for (int position = 1; position < 32; position++) begin
      if (!is_check_position(position)) begin
        data[bit_index] = corrected[position];
        bit_index++;
      end
    end
    return kind;
  endfunction

  // Serialization and coalescing of one instruction

  class lsu_plan;
    logic [31:0]  shared_lanes;
    logic [31:0]  global_lanes;
    bit           store;
    bit           needs_entry;
    logic [47:0]  address [LANES];
    int           groups [SLICES];
    logic [31:0]  group_lanes [SLICES][LANES][SLICE_BANKS];
    logic [10:0]  group_row [SLICES][LANES][SLICE_BANKS];
    int           lane_group [LANES];
    int           lines;
    logic [40:0]  line_address [LANES];
    logic [31:0]  line_lanes [LANES];
    logic [159:0] line_words [LANES];
    logic [25:0]  rowset [BANKS];
  endclass

  function automatic lsu_plan plan_instruction(instr_t in, config_t core);
    /*verilator no_inline_task*/
    lsu_plan plan;
    logic [31:0] remaining;
    logic [31:0] lanes;
    logic [4:0] bank;
    logic [10:0] row;
    logic [40:0] line;
    int first;
    int group;
    plan = new();
    classify(in, core, plan.shared_lanes, plan.global_lanes);
    plan.store = is_store(in);
    plan.needs_entry = plan.store && plan.shared_lanes != 0;
    for (int lane = 0; lane < LANES; lane++) begin
      plan.address[lane] = lane_address(in, lane);
      plan.lane_group[lane] = -1;
    end
    for (int b = 0; b < BANKS; b++) plan.rowset[b] = '0;

    // Serialize each slice
    for (int s = 0; s < SLICES; s++) begin
      remaining = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (plan.shared_lanes[lane] && plan.address[lane][6:5] == s[1:0]) remaining[lane] = 1'b1;
      end
      group = 0;
      do begin
        for (int k = 0; k < SLICE_BANKS; k++) begin
          plan.group_lanes[s][group][k] = '0;
          plan.group_row[s][group][k] = '0;
          first = -1;
          for (int lane = 0; lane < LANES; lane++) begin
            if (first < 0 && remaining[lane] && address_bank(plan.address[lane]) == 5'(8 * s + k)) first = lane;
          end
          if (first >= 0) begin
            row = address_row(plan.address[first]);
            lanes = '0;
            for (int lane = 0; lane < LANES; lane++) begin
              if (remaining[lane] && address_bank(plan.address[lane]) == 5'(8 * s + k)
                  && address_row(plan.address[lane]) == row) begin
                lanes[lane] = 1'b1;
                plan.lane_group[lane] = group;
              end
            end
            plan.group_lanes[s][group][k] = lanes;
            plan.group_row[s][group][k] = row;
            plan.rowset[8 * s + k] = rowset_add(plan.rowset[8 * s + k], group, row);
            remaining &= ~lanes;
          end
        end
        group++;
      end while (remaining != 0);
      plan.groups[s] = group;
    end

    // Coalesce global lanes into lines
    remaining = plan.global_lanes;
    plan.lines = 0;
    while (remaining != 0) begin
      first = -1;
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (remaining[lane]) first = lane;
      end
      line = address_line(plan.address[first]);
      lanes = '0;
      plan.line_words[plan.lines] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (remaining[lane] && address_line(plan.address[lane]) == line) begin
          lanes[lane] = 1'b1;
          plan.line_words[plan.lines][5*lane +: 5] = plan.address[lane][6:2];
        end
      end
      plan.line_address[plan.lines] = line;
      plan.line_lanes[plan.lines] = lanes;
      remaining &= ~lanes;
      plan.lines++;
    end
    return plan;
  endfunction

  // Register map

  function automatic logic [31:0] window_value(logic [31:0] written);
    /*verilator no_inline_task*/
    return {2'b0, written[29:0]};
  endfunction

  function automatic logic [31:0] enable_value(logic [31:0] written);
    /*verilator no_inline_task*/
    return {30'b0, written[1:0]};
  endfunction

  function automatic config_t make_config(logic [31:0] window, logic [31:0] enable);
    /*verilator no_inline_task*/
    config_t value;
    value.window = window[29:0];
    value.enable = enable[1:0];
    return value;
  endfunction

  // Saturating count
  function automatic int count_add(int count, int increment);
    /*verilator no_inline_task*/
    return (count + increment > 16'hFFFF) ? 16'hFFFF : count + increment;
  endfunction

  function automatic string describe(instr_t in);
    /*verilator no_inline_task*/
    string kind;
    string space;
    kind = is_store(in) ? "store" : "load";
    case (space_of(in))
      SPACE_SHARED: space = "shared";
      SPACE_GLOBAL: space = "global";
      SPACE_GENERIC: space = "generic";
      default: space = "reserved";
    endcase
    return $sformatf("warp %0d %s %s mask %08h", in.warp, space, kind, in.mask);
  endfunction

endpackage
