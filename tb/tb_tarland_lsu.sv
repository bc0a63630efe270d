// Tarland-LSU top-level testbench

module tb_tarland_lsu;

  import lsu_ref_pkg::*;
  import lsu_bench_pkg::*;

  // Clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    forever begin
      #(CLK_HIGH_NS) clk = 1'b1;
      #(CLK_LOW_NS) clk = 1'b0;
    end
  end

  initial begin
    #0.3;
    forever begin
      #(HCLK_HALF_NS) hclk = 1'b1;
      #(HCLK_HALF_NS) hclk = 1'b0;
    end
  end

  // Ports of the unit
  logic          rst_n = 1'b0;
  logic          hresetn = 1'b0;
  logic          col_valid = 1'b0;
  wire           col_ready;
  logic [5:0]    col_warp = '0;
  logic [2:0]    col_opcode = '0;
  logic [47:0]   col_base = '0;
  logic [31:0]   col_imm = '0;
  logic [1023:0] col_offset = '0;
  logic [31:0]   col_mask = '0;
  logic          cmt_valid = 1'b0;
  wire           cmt_ready;
  logic [5:0]    cmt_warp = '0;
  logic [1:0]    cmt_entry = '0;
  wire [31:0]    bank_valid;
  wire [351:0]   bank_row;
  wire [1023:0]  bank_lanes;
  wire [3:0]     bank_done;
  wire [3:0]     bank_write;
  wire [23:0]    bank_warp;
  wire [7:0]     bank_entry;
  wire [19:0]    bank_tag;
  wire           lrq_valid;
  wire [40:0]    lrq_addr;
  wire [31:0]    lrq_lanes;
  wire [159:0]   lrq_word;
  wire           lrq_write;
  wire [5:0]     lrq_warp;
  wire           lrq_last;
  wire           rpl_valid;
  wire [5:0]     rpl_warp;
  wire [31:0]    rpl_replay;
  wire [47:0]    rpl_full;
  logic          ahb_hsel = 1'b0;
  logic [11:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = '0;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = '0;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready_low = 1'b0;
  wire           ahb_hready;
  wire           ahb_hreadyout;
  wire           ahb_hresp;
  wire [31:0]    ahb_hrdata;
  wire [11:0]    scan_out;

  // Bus hready as the interconnect returns it
  assign ahb_hready = ahb_hready_low ? 1'b0 : ahb_hreadyout;

  tarland_lsu dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .col_valid(col_valid),
    .col_ready(col_ready),
    .col_warp(col_warp),
    .col_opcode(col_opcode),
    .col_base(col_base),
    .col_imm(col_imm),
    .col_offset(col_offset),
    .col_mask(col_mask),
    .cmt_valid(cmt_valid),
    .cmt_ready(cmt_ready),
    .cmt_warp(cmt_warp),
    .cmt_entry(cmt_entry),
    .bank_valid(bank_valid),
    .bank_row(bank_row),
    .bank_lanes(bank_lanes),
    .bank_done(bank_done),
    .bank_write(bank_write),
    .bank_warp(bank_warp),
    .bank_entry(bank_entry),
    .bank_tag(bank_tag),
    .lrq_valid(lrq_valid),
    .lrq_addr(lrq_addr),
    .lrq_lanes(lrq_lanes),
    .lrq_word(lrq_word),
    .lrq_write(lrq_write),
    .lrq_warp(lrq_warp),
    .lrq_last(lrq_last),
    .rpl_valid(rpl_valid),
    .rpl_warp(rpl_warp),
    .rpl_replay(rpl_replay),
    .rpl_full(rpl_full),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(12'b0),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clock steps

  lsu_bench bench = new();

  function automatic void sample();
    bench.rst_n = rst_n;
    bench.col_ready = col_ready;
    bench.cmt_ready = cmt_ready;
    bench.col_valid = col_valid;
    bench.cmt_valid = cmt_valid;
    bench.cmt_warp = cmt_warp;
    bench.cmt_entry = cmt_entry;
    bench.bank_valid = bank_valid;
    bench.bank_row = bank_row;
    bench.bank_lanes = bank_lanes;
    bench.bank_done = bank_done;
    bench.bank_write = bank_write;
    bench.bank_warp = bank_warp;
    bench.bank_entry = bank_entry;
    bench.bank_tag = bank_tag;
    bench.lrq_valid = lrq_valid;
    bench.lrq_addr = lrq_addr;
    bench.lrq_lanes = lrq_lanes;
    bench.lrq_word = lrq_word;
    bench.lrq_write = lrq_write;
    bench.lrq_warp = lrq_warp;
    bench.lrq_last = lrq_last;
    bench.rpl_valid = rpl_valid;
    bench.rpl_warp = rpl_warp;
    bench.rpl_replay = rpl_replay;
    bench.rpl_full = rpl_full;
    bench.ahb_hreadyout = ahb_hreadyout;
    bench.ahb_hresp = ahb_hresp;
    bench.ahb_hrdata = ahb_hrdata;
    bench.col_valid_next = col_valid;
    bench.col_warp_next = col_warp;
    bench.col_opcode_next = col_opcode;
    bench.col_base_next = col_base;
    bench.col_imm_next = col_imm;
    bench.col_offset_next = col_offset;
    bench.col_mask_next = col_mask;
    bench.cmt_valid_next = cmt_valid;
    bench.cmt_warp_next = cmt_warp;
    bench.cmt_entry_next = cmt_entry;
    bench.ahb_hsel_next = ahb_hsel;
    bench.ahb_haddr_next = ahb_haddr;
    bench.ahb_htrans_next = ahb_htrans;
    bench.ahb_hwrite_next = ahb_hwrite;
    bench.ahb_hsize_next = ahb_hsize;
    bench.ahb_hwdata_next = ahb_hwdata;
    bench.ahb_hready_low_next = ahb_hready_low;
    bench.hresetn_next = hresetn;
  endfunction

  always @(posedge clk) begin
    bench.cycle = bench.cycle + 1;
    sample();
    bench.core_step();
    col_valid <= bench.col_valid_next;
    col_warp <= bench.col_warp_next;
    col_opcode <= bench.col_opcode_next;
    col_base <= bench.col_base_next;
    col_imm <= bench.col_imm_next;
    col_offset <= bench.col_offset_next;
    col_mask <= bench.col_mask_next;
    cmt_valid <= bench.cmt_valid_next;
    cmt_warp <= bench.cmt_warp_next;
    cmt_entry <= bench.cmt_entry_next;
  end

  always @(posedge hclk) begin
    bench.hcycle = bench.hcycle + 1;
    sample();
    bench.fabric_step();
    ahb_hsel <= bench.ahb_hsel_next;
    ahb_haddr <= bench.ahb_haddr_next;
    ahb_htrans <= bench.ahb_htrans_next;
    ahb_hwrite <= bench.ahb_hwrite_next;
    ahb_hsize <= bench.ahb_hsize_next;
    ahb_hwdata <= bench.ahb_hwdata_next;
    ahb_hready_low <= bench.ahb_hready_low_next;
    hresetn <= bench.hresetn_next;
  end

  always @(negedge rst_n) begin
    #0.01;
    if (col_ready !== 1'b0 || cmt_ready !== 1'b0) bench.fail("col_ready or cmt_ready still high after rst_n fell");

    // After a core reset the core holds only a copy sent after the reset, so
    // it can carry the registers as they are now or a later write, never an
    // older value. A STATUS read from before the reset no longer settles it.
    bench.cfg_allowed.delete();
    bench.cfg_allowed.push_back(bench.current_config());
    bench.collapse_pending = 1'b0;
  end

  // Count idle and stalled collector cycles while a rate is measured
  int idle_cycles = 0;
  int stalled_cycles = 0;

  always @(posedge clk) begin
    if (bench.stretch_on && !col_valid) idle_cycles++;
    if (bench.stretch_on && col_valid && !col_ready) stalled_cycles++;
  end

  // ---------------------------------------------------------------------------
  // Test tasks

  task automatic ahb_wait(int id);
    while (!bench.ahb_result_done.exists(id)) @(posedge hclk);
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 1'b0);
    int id;
    id = bench.ahb_enqueue(addr, 1'b1, SIZE_WORD, data);
    ahb_wait(id);
    if (bench.ahb_result_error[id] != expect_error) bench.fail($sformatf("AHB write of %03h: ERROR %0b, expected %0b", addr, bench.ahb_result_error[id], expect_error));
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data, output bit error);
    int id;
    id = bench.ahb_enqueue(addr, 1'b0, SIZE_WORD, 32'h0);
    ahb_wait(id);
    data = bench.ahb_result_data[id];
    error = bench.ahb_result_error[id];
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Poll STATUS until WINDOW and ENABLE have reached the core
  task automatic settle_config();
    logic [31:0] data;
    bit error;
    int tries;
    hclk_cycles(2);
    tries = 0;
    do begin
      ahb_read(REG_STATUS, data, error);
      tries++;
      if (tries > 100) begin
        bench.fail("STATUS.COPY_BUSY stays high");
        break;
      end
    end while (data[1] || data[0]);
  endtask

  // Write the registers, wait for the copy and probe the window right after it
  task automatic write_config(logic [31:0] window, logic [31:0] enable);
    logic [29:0] old_window;
    old_window = bench.reg_window[29:0];
    if (old_window[29:14] != window[29:14] || old_window == window[29:0]) old_window = window[29:0] ^ 30'h1;
    $display("[%0d] write WINDOW %08h ENABLE %08h", bench.cycle, window, enable);
    ahb_write(REG_WINDOW, window);
    ahb_write(REG_ENABLE, enable);
    settle_config();
    wait_warp(47);
    bench.send(bench.window_probe(window[29:0], old_window), 1'b1);
    wait_warp(47);
  endtask

  // Poll ERR_COUNT until it shows the model's counts
  task automatic expect_counts();
    logic [31:0] data;
    bit error;
    int tries;
    if (bench.count_fuzzy) bench.fail("bench lost track of the error counts");
    tries = 0;
    do begin
      ahb_read(REG_ERR_COUNT, data, error);
      tries++;
      if (tries > 60) begin
        bench.fail($sformatf("ERR_COUNT reads %08h, expected %04h_%04h", data, bench.count_double[15:0], bench.count_single[15:0]));
        break;
      end
    end while (error || data != {bench.count_double[15:0], bench.count_single[15:0]});
    $display("[%0d] ERR_COUNT %08h", bench.cycle, data);
  endtask

  task automatic wait_warp(int w);
    while (!bench.warp_idle(w)) @(posedge clk);
  endtask

  task automatic wait_idle();
    while (!bench.all_idle()) @(posedge clk);
  endtask

  task automatic wait_commits();
    while (bench.commit_wait.size() > 0 || bench.commits_owed.size() > 0 || bench.cmt_offering || bench.write_queue.size() > 0) @(posedge clk);
  endtask

  // Core reset of a given length, asserted and released between clock edges
  task automatic core_reset(int length = CORE_RESET_CYCLES, real skew_in = 0.3, real skew_out = 0.4);
    longint start_c;
    longint start_h;
    #(skew_in);
    $display("[%0d] rst_n falls", bench.cycle);
    rst_n = 1'b0;
    bench.reset_fall_time = $realtime;
    start_c = bench.cycle;
    start_h = bench.hcycle;
    while (bench.cycle < start_c + length || bench.hcycle < start_h + FABRIC_RESET_CYCLES) @(posedge clk);
    #(skew_out);
    rst_n = 1'b1;
    bench.reset_rise_time = $realtime;
    $display("[%0d] rst_n rises", bench.cycle);
  endtask

  // Fabric reset of a given length in hclk cycles, on hclk edges
  task automatic fabric_reset(int length = FABRIC_RESET_CYCLES);
    bench.fabric_reset_wanted = 1'b1;
    while (!bench.ahb_idle()) @(posedge hclk);
    bench.fabric_reset_wanted = 1'b0;
    bench.fabric_reset_length = length;
    bench.fabric_reset_request = 1'b1;
    $display("[%0d] hresetn falls", bench.cycle);
    while (bench.fabric_reset_request || bench.fabric_in_reset) @(posedge hclk);
    $display("[%0d] hresetn rises", bench.cycle);
  endtask

  task automatic finish_feed();
    wait_idle();
    bench.feed_mode = 0;
  endtask

  task automatic wait_ack(int w, int count);
    while (bench.ack_count[w] < count) @(posedge clk);
  endtask

  // Hold a warp's commits and fill all its entries with one-word stores to the given banks
  task automatic fill_entries(int w, int first_bank, int row);
    bench.hold_commits[w] = 1'b1;
    for (int k = 0; k < ENTRIES; k++) bench.send(bench.single_word(w, 1'b1, first_bank + k, row + k));
    wait_warp(w);
    if (!bench.warp_full(w)) bench.fail($sformatf("warp %0d not full after four stores", w));
  endtask

  // Release a warp's commits and let them all return
  task automatic release_entries(int w);
    bench.hold_commits[w] = 1'b0;
    bench.pause_warp[w] = 1'b0;
    wait_warp(w);
    wait_commits();
  endtask

  // Let a paused warp send its replay
  task automatic resume(int w);
    bench.pause_warp[w] = 1'b0;
    wait_warp(w);
  endtask

  // Send a load and require the given replay mask on its first acknowledge, then pause the warp
  task automatic expect_replay(instr_t in, logic [31:0] expected, string what);
    int acks_before;
    if (bench.work[in.warp].items.size() > 0) bench.fail($sformatf("bench: warp %0d still owes a replay", in.warp));
    acks_before = bench.ack_count[in.warp];
    bench.pause_warp[in.warp] = 1'b0;
    bench.pause_on_ack[in.warp] = 1'b1;
    bench.send(in);
    wait_ack(in.warp, acks_before + 1);
    if (bench.last_replay[in.warp] != expected) bench.fail($sformatf("%s: replay %08h, case needs %08h", what, bench.last_replay[in.warp], expected));
    else $display("[%0d] %s: replay %08h", bench.cycle, what, bench.last_replay[in.warp]);
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    real rate;
    real requests;
    write_config({bench.high_part, 14'h0155}, 32'h3);

    // Mixed traffic
    $display("[%0d] mixed traffic over %0d warps", bench.cycle, WARPS);
    bench.start_feed(1, 800);
    finish_feed();
    $display("[%0d] mixed traffic over 6 warps with slow commits", bench.cycle);
    bench.write_delay_max = 30;
    bench.commit_delay_max = 30;
    bench.start_feed(1, 800, -1, 6);
    finish_feed();
    bench.write_delay_max = 12;
    bench.commit_delay_max = 10;
    $display("[%0d] mixed traffic done, %0d instructions", bench.cycle, bench.accepted_total);

    // Wait for every store entry to be committed
    for (int w = 0; w < WARPS; w++) begin
      while (bench.free_entries(w) < ENTRIES) @(posedge clk);
    end

    // Conflict-free stretch
    $display("[%0d] conflict-free stretch", bench.cycle);
    bench.stretch_on = 1'b1;
    bench.start_feed(2, 1600);
    clk_cycles(20);
    bench.ready_expected = 1'b1;
    while (bench.feed_budget > 0) @(posedge clk);
    bench.ready_expected = 1'b0;
    finish_feed();
    bench.stretch_on = 1'b0;
    rate = real'(bench.stretch_count) / real'(bench.stretch_last - bench.stretch_first + 1);
    requests = real'(bench.stretch_requests) / real'(bench.stretch_last - bench.stretch_first + 1);
    $display("[%0d] stretch: %0d instructions in cycles %0d to %0d", bench.cycle, bench.stretch_count, bench.stretch_first, bench.stretch_last);
    $display("FIGURE instructions_per_cycle %0.3f", rate);
    $display("FIGURE bank_requests_per_cycle %0.2f", requests);
    $display("FIGURE first_request_cycles %0d", bench.stretch_latency);
    if (rate < 0.98) bench.fail($sformatf("conflict-free stream accepted at %0.3f instructions per cycle", rate));
    if (bench.stretch_latency > 8) bench.fail($sformatf("first bank request in cycle %0d of a conflict-free stream", bench.stretch_latency));
    wait_commits();
    expect_counts();
  endtask

  // Row of a two-row set: the top bits name the entry, the rest are all clear or all set
  function automatic int sweep_row(int round, int entry, int slot);
    if ((round + slot) % 2 == 0) return {2'(entry), 9'h000};
    return {2'(~entry), 9'h1FF};
  endfunction

  // Fill a warp's entries with two-row stores over half the banks, then load one entry's rows in each bank
  task automatic row_set_check(int w, int round, int half, int shift);
    int banks [LANES];
    int rows [LANES];
    for (int e = 0; e < ENTRIES; e++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        banks[lane] = 16 * half + lane / 2;
        rows[lane] = sweep_row(round, e, lane % 2);
      end
      bench.hold_commits[w] = 1'b1;
      bench.send(bench.shared_instruction(w, 1'b1, '1, banks, rows));
    end
    wait_warp(w);
    for (int lane = 0; lane < LANES; lane++) begin
      banks[lane] = 16 * half + lane / 2;
      rows[lane] = sweep_row(round, (lane / 2 + shift) % ENTRIES, lane % 2);
    end
    expect_replay(bench.shared_instruction(w, 1'b0, '1, banks, rows), '1, $sformatf("rows %0d of half %0d, shift %0d", round, half, shift));
    release_entries(w);
  endtask

  task automatic run_conflicts();
    instr_t in;
    int ways [7] = '{1, 2, 3, 4, 8, 16, 32};
    write_config({bench.high_part, 14'h0AAA}, 32'h3);

    // Conflicts up to 32-way, loads then stores
    $display("[%0d] bank conflicts", bench.cycle);
    for (int i = 0; i < 7; i++) begin
      bench.send(bench.conflict_instruction(i, 1'b0, (5 * i) % BANKS, ways[i]));
      bench.send(bench.conflict_instruction(i, 1'b1, (5 * i + 9) % BANKS, ways[i]));
      bench.send(bench.conflict_instruction(i, 1'b0, (5 * i + 9) % BANKS, ways[i]));
    end
    wait_idle();
    wait_commits();

    // All lanes on one word and on two words
    bench.send(bench.single_word(10, 1'b0, 17, 5, '1));
    bench.send(bench.single_word(10, 1'b1, 17, 5, '1));
    bench.send(bench.single_word(11, 1'b1, 3, 40, 32'h5555_5555));
    wait_idle();
    wait_commits();

    // Row sets of one, two and more groups
    $display("[%0d] row sets", bench.cycle);
    bench.hold_commits[12] = 1'b1;
    bench.send(bench.single_word(12, 1'b1, 5, 10));
    wait_warp(12);
    expect_replay(bench.single_word(12, 1'b0, 5, 11), 32'h0, "other row of a one-row set");
    expect_replay(bench.single_word(12, 1'b0, 8, 10), 32'h0, "same row in another bank");
    expect_replay(bench.single_word(12, 1'b0, 5, 10), 32'h1, "first row of a one-row set");
    release_entries(12);
    bench.hold_commits[13] = 1'b1;
    bench.send(bench.conflict_instruction(13, 1'b1, 6, 2));
    wait_warp(13);
    expect_replay(bench.single_word(13, 1'b0, 6, 302), 32'h0, "third row against a two-row set");
    expect_replay(bench.single_word(13, 1'b0, 6, 301), 32'h1, "second row of a two-row set");
    release_entries(13);
    bench.hold_commits[14] = 1'b1;
    bench.send(bench.conflict_instruction(14, 1'b1, 7, 3));
    wait_warp(14);
    expect_replay(bench.single_word(14, 1'b0, 15, 300), 32'h0, "row of another bank");
    expect_replay(bench.single_word(14, 1'b0, 7, 1999), 32'h1, "any row against an overflowed set");
    release_entries(14);

    // An empty row set clears the entry's older rows
    bench.send(bench.conflict_instruction(14, 1'b1, 7, 3));
    wait_warp(14);
    wait_commits();
    bench.hold_commits[14] = 1'b1;
    bench.send(bench.single_word(14, 1'b1, 21, 2));
    wait_warp(14);
    expect_replay(bench.single_word(14, 1'b0, 7, 1999), 32'h0, "row set cleared by a newer store of the entry");
    expect_replay(bench.single_word(14, 1'b0, 21, 2), 32'h1, "row of the newer store");
    release_entries(14);

    // Back-to-back fully divergent global loads
    $display("[%0d] divergent global traffic", bench.cycle);
    for (int w = 20; w < 28; w++) begin
      bench.send(bench.global_instruction(w, 1'b0, 32));
      bench.send(bench.global_instruction(w, w[0], 32));
      bench.send(bench.global_instruction(w, 1'b0, 1 + w % 5, bench.random_word()));
    end
    wait_idle();

    // Every warp in flight at once, more than the 32 tags
    $display("[%0d] divergent global loads of all warps", bench.cycle);
    for (int w = 0; w < WARPS; w++) bench.send(bench.global_instruction(w, 1'b0, 32));
    wait_idle();

    // Slice 2 backed up by conflicts while the other slices stream
    $display("[%0d] slice 2 backed up", bench.cycle);
    for (int w = 0; w < 16; w++) bench.send(bench.conflict_instruction(w, w[0], 16 + w % 8, 32));
    for (int w = 16; w < WARPS; w++) bench.send(bench.all_banks(w, 1'b0, 900 + w));
    wait_idle();
    wait_commits();

    // Lowest active lane at every position
    $display("[%0d] lowest lane at every position", bench.cycle);
    for (int lane = 0; lane < LANES; lane++) begin
      bench.send(bench.global_instruction(lane, 1'b0, 3, ~((32'h1 << lane) - 32'h1)));
      bench.send(bench.global_instruction(lane, 1'b0, 2, 32'h1 << lane));
      in = bench.conflict_instruction(lane + 16, 1'b0, lane, 3);
      in.mask = ~((32'h1 << lane) - 32'h1);
      bench.send(in);
      in.mask = 32'h1 << lane;
      bench.send(in);
    end
    wait_idle();

    // Every row bit of every entry and bank, set and clear
    $display("[%0d] row sets of all entries and banks", bench.cycle);
    for (int round = 0; round < 2; round++) begin
      for (int half = 0; half < 2; half++) begin
        for (int shift = 0; shift < ENTRIES; shift++) row_set_check(1, round, half, shift);
      end
    end

    // Random conflicts
    $display("[%0d] random traffic", bench.cycle);
    bench.start_feed(1, 500, -1, 8);
    finish_feed();
    wait_commits();
  endtask

  task automatic run_hazards();
    instr_t in;
    instr_t probe;
    logic [47:0] target [LANES];
    write_config({bench.high_part, 14'h0777}, 32'h3);

    // Isolated instructions meet the stated latency
    bench.latency_exact = 1'b1;
    bench.send(bench.all_banks(30, 1'b0, 77));
    wait_idle();
    bench.send(bench.all_banks(31, 1'b1, 78));
    wait_idle();
    bench.latency_exact = 1'b0;
    wait_commits();

    // Store, hitting load, replay, younger store to the same word
    $display("[%0d] store, hitting load, replay and younger store", bench.cycle);
    bench.hold_commits[9] = 1'b1;
    bench.send(bench.single_word(9, 1'b1, 4, 20));
    wait_warp(9);
    bench.send(bench.single_word(9, 1'b0, 4, 20));
    bench.send(bench.single_word(9, 1'b1, 4, 20));
    wait_ack(9, bench.ack_count[9] + 2);
    if (bench.last_replay[9] == 0) bench.fail("load behind the store was not replayed");
    bench.hold_commits[9] = 1'b0;
    wait_warp(9);
    wait_commits();

    // Global store behind a shared store of the same warp
    $display("[%0d] global store behind a pending shared store", bench.cycle);
    bench.hold_commits[5] = 1'b1;
    bench.send(bench.single_word(5, 1'b1, 3, 10));
    wait_warp(5);
    if (!bench.entry_pending[5][0]) bench.fail("shared store of warp 5 did not take entry 0");
    bench.send(bench.global_instruction(5, 1'b1, 4));
    wait_warp(5);
    clk_cycles(30);
    if (!bench.entry_pending[5][0]) bench.fail("entry 0 of warp 5 freed by a global store");
    expect_replay(bench.single_word(5, 1'b0, 3, 10), 32'h1, "load of row 10 while entry 0 is pending");
    release_entries(5);

    // Store whose slices finish far apart
    $display("[%0d] store split over slices behind a conflicting load", bench.cycle);
    bench.hold_commits[11] = 1'b1;
    bench.send(bench.conflict_instruction(12, 1'b0, 17, 32));
    clk_cycles(1);
    for (int lane = 0; lane < LANES; lane++) target[lane] = bench.shared_address(lane < 16 ? 2 : 18, 60);
    bench.send(bench.build(11, 1'b1, SPACE_SHARED, '1, target));
    wait_warp(11);
    expect_replay(bench.single_word(11, 1'b0, 18, 60), 32'h1, "load of the late slice's word");
    release_entries(11);
    wait_idle();

    // Commits for entries that are not pending
    $display("[%0d] commits for free entries", bench.cycle);
    bench.hold_commits[13] = 1'b1;
    bench.send(bench.single_word(13, 1'b1, 9, 90));
    wait_warp(13);
    bench.commits_owed.push_back('{bench.cycle, 13, 2, -1});
    bench.commits_owed.push_back('{bench.cycle, 14, 0, -1});
    clk_cycles(12);
    expect_replay(bench.single_word(13, 1'b0, 9, 90), 32'h1, "load after a commit of a free entry");
    release_entries(13);

    // Reserved space, empty masks and generic stores
    $display("[%0d] reserved space, empty masks, generic stores", bench.cycle);
    in = bench.all_banks(15, 1'b0, 5);
    in.opcode = {1'b0, SPACE_RESERVED};
    bench.send(in);
    in.opcode = {1'b1, SPACE_RESERVED};
    bench.send(in);
    bench.send(bench.single_word(15, 1'b1, 2, 3, 32'h0));
    bench.send(bench.single_word(15, 1'b0, 2, 3, 32'h0));
    for (int lane = 0; lane < LANES; lane++) target[lane] = {bench.reg_window[29:0] + 30'd1, 11'(lane), 5'(lane), 2'b0};
    bench.send(bench.build(16, 1'b1, SPACE_GENERIC, '1, target));
    for (int lane = 0; lane < LANES; lane++) begin
      target[lane] = lane % 3 == 0 ? bench.window_address(bench.reg_window[29:0], lane, 44) : {bench.reg_window[29:0] + 30'd2, 11'(lane), 5'(lane), 2'b0};
    end
    probe = bench.build(17, 1'b1, SPACE_GENERIC, '1, target);
    bench.send(probe);
    wait_idle();

    // Address sums wrap at 48 bits
    in = '0;
    in.warp = 6'd18;
    in.opcode = {1'b0, SPACE_SHARED};
    in.base = 48'hFFFF_FFFF_FF80;
    in.imm = 32'hFFFF_FF00;
    in.mask = '1;
    for (int lane = 0; lane < LANES; lane++) in.offset[32 * lane +: 32] = 32'(lane * 4 + lane * 128);
    bench.send(in);
    in.opcode = {1'b0, SPACE_GLOBAL};
    bench.send(in);
    in.opcode = {1'b1, SPACE_SHARED};
    in.imm = 32'h7FFF_FFFF;
    bench.send(in);
    wait_idle();

    // Generic lanes with the window off
    write_config({bench.high_part, 14'h0777}, 32'h2);
    bench.send(bench.build(19, 1'b0, SPACE_GENERIC, '1, target));
    bench.send(probe);
    wait_idle();
    write_config({bench.high_part, 14'h0777}, 32'h3);
    wait_commits();

    // Random traffic with many hits
    $display("[%0d] random traffic", bench.cycle);
    bench.write_delay_max = 30;
    bench.commit_delay_max = 30;
    bench.start_feed(1, 600, -1, 5);
    finish_feed();
    wait_commits();
  endtask

  task automatic run_full_warp();
    instr_t in;
    write_config({bench.high_part, 14'h0123}, 32'h3);

    // Fill warp 7 and stream the others
    $display("[%0d] warp 7 fills its entries", bench.cycle);
    fill_entries(7, 0, 500);
    clk_cycles(10);
    bench.latency_watch = 1'b1;
    bench.latency_watch_warp = 7;
    bench.stretch_on = 1'b0;
    bench.start_feed(2, 500, 7);
    clk_cycles(20);
    bench.ready_expected = 1'b1;
    for (int i = 0; i < 8; i++) bench.send(bench.single_word(7, 1'b0, i, 700));
    while (bench.feed_budget > 0) @(posedge clk);
    bench.ready_expected = 1'b0;
    finish_feed();
    bench.latency_watch = 1'b0;
    $display("[%0d] %0d instructions of other warps, first bank request at most in cycle %0d", bench.cycle, bench.latency_watch_count, bench.latency_watch_max);
    wait_warp(7);

    // Store to the full warp waits as the backstop
    $display("[%0d] store sent to full warp 7", bench.cycle);
    bench.ignore_full = 1'b1;
    bench.backstop_warp = 7;
    bench.start_feed(2, 150, 7);
    clk_cycles(10);
    bench.send(bench.single_word(7, 1'b1, 5, 505));
    for (int i = 0; i < 400 && bench.backstop_cycle < 0; i++) clk_cycles(1);
    if (bench.backstop_cycle < 0) bench.fail("store to the full warp was never accepted");
    clk_cycles(60);
    bench.hold_commits[7] = 1'b0;
    finish_feed();
    wait_warp(7);
    bench.ignore_full = 1'b0;
    bench.backstop_warp = -1;
    wait_commits();

    // Full flag falls and rises again
    fill_entries(7, 8, 600);
    release_entries(7);

    // Store that takes the last entry while slice 2 holds up the input buffer
    $display("[%0d] last entry taken behind conflicts", bench.cycle);
    bench.hold_commits[6] = 1'b1;
    for (int k = 0; k < ENTRIES - 1; k++) bench.send(bench.single_word(6, 1'b1, k, 650 + k));
    wait_warp(6);
    for (int w = 8; w < 16; w++) bench.send(bench.conflict_instruction(w, 1'b0, 16, 32));
    clk_cycles(12);
    bench.send(bench.single_word(6, 1'b1, 3, 653));
    wait_idle();
    release_entries(6);
  endtask

  task automatic run_ecc();
    logic [255:0] bits;
    logic [31:0] phantom;
    write_config({bench.high_part, 14'h0321}, 32'h3);
    for (int k = 0; k < ENTRIES; k++) bench.send(bench.single_word(20, 1'b1, k, 100 + k));
    wait_warp(20);
    wait_commits();
    fill_entries(20, 0, 100);

    // Single error that would turn row 100 into row 101
    $display("[%0d] single errors", bench.cycle);
    bits = '0;
    bits[3] = 1'b1;
    bench.inject(0, 20, bits);
    expect_replay(bench.single_word(20, 1'b0, 0, 101), 32'h0, "row 101 against a corrected row 100");
    expect_replay(bench.single_word(20, 1'b0, 0, 100), 32'h1, "row 100 with a corrected single error");
    bench.inject(0, 20, '0);
    expect_counts();
    release_entries(20);
    fill_entries(20, 0, 100);

    // Single error in the overall parity bit of slice 3
    bits = '0;
    bits[32 * 5] = 1'b1;
    bench.inject(3, 20, bits);
    expect_replay(bench.single_word(20, 1'b0, 29, 7), 32'h0, "slice 3 load with a parity-bit error");
    bench.inject(3, 20, '0);
    expect_counts();

    // Double error replays every request to its bank
    $display("[%0d] double errors", bench.cycle);
    bits = '0;
    bits[32 + 6] = 1'b1;
    bits[32 + 13] = 1'b1;
    bench.inject(0, 20, bits);
    expect_replay(bench.single_word(20, 1'b0, 1, 999, 32'h3), 32'h3, "load to a bank whose codewords have double errors");
    bench.inject(0, 20, '0);
    resume(20);
    expect_counts();

    // Clean codewords of other row sets test the layout
    $display("[%0d] codeword layout", bench.cycle);
    phantom = secded_encode(rowset_add(26'h0, 1, 11'd777));
    bits = '0;
    bits[32 * 2 +: 32] = phantom;
    bits[32 * 3 +: 32] = secded_encode(26'h100_0000);
    bench.inject(0, 20, bits);
    expect_replay(bench.single_word(20, 1'b0, 2, 778), 32'h0, "row next to a second-slot row");
    expect_replay(bench.single_word(20, 1'b0, 2, 777), 32'h1, "second-slot row");
    bench.inject(0, 20, '0);
    resume(20);
    bench.inject(0, 20, bits);
    expect_replay(bench.single_word(20, 1'b0, 3, 1234), 32'h1, "overflow flag");
    bench.inject(0, 20, '0);
    resume(20);
    expect_counts();

    // Counting off
    $display("[%0d] COUNT_EN off", bench.cycle);
    write_config({bench.high_part, 14'h0321}, 32'h1);
    bits = '0;
    bits[9] = 1'b1;
    bench.inject(1, 20, bits);
    expect_replay(bench.single_word(20, 1'b0, 8, 1), 32'h0, "load with counting off");
    bench.inject(1, 20, '0);
    write_config({bench.high_part, 14'h0321}, 32'h3);
    expect_counts();

    // Clear
    ahb_write(REG_ERR_COUNT, 32'hDEAD_BEEF);
    expect_counts();

    // Saturate both counts with 16 full warps
    $display("[%0d] saturation", bench.cycle);
    for (int w = 30; w < 46; w++) begin
      bench.hold_commits[w] = 1'b1;
      for (int k = 0; k < ENTRIES; k++) bench.send(bench.single_word(w, 1'b1, 8 * k + 1, 100 + k));
    end
    wait_idle();
    bits = '0;
    for (int k = 0; k < 4; k++) bits[32 * k + 3] = 1'b1;
    for (int k = 4; k < 8; k++) begin
      bits[32 * k + 5] = 1'b1;
      bits[32 * k + 10] = 1'b1;
    end
    for (int w = 30; w < 46; w++) begin
      for (int s = 0; s < SLICES; s++) bench.inject(s, w, bits);
    end
    for (int w = 30; w < 46; w++) bench.send(bench.all_banks(w, 1'b0, 1500));
    while (bench.count_single < 16'hFFFF || bench.count_double < 16'hFFFF) @(posedge clk);
    for (int w = 30; w < 46; w++) bench.pause_warp[w] = 1'b1;
    wait_idle_except_paused();
    for (int w = 30; w < 46; w++) begin
      for (int s = 0; s < SLICES; s++) bench.inject(s, w, '0);
    end
    for (int w = 30; w < 46; w++) bench.pause_warp[w] = 1'b0;
    wait_idle();
    expect_counts();
    ahb_write(REG_ERR_COUNT, 32'h0);
    expect_counts();
    for (int w = 30; w < 46; w++) bench.hold_commits[w] = 1'b0;
    release_entries(20);
  endtask

  task automatic wait_idle_except_paused();
    bit busy;
    do begin
      @(posedge clk);
      busy = bench.offering;
      for (int w = 0; w < WARPS; w++) busy |= bench.inflight[w] != null;
    end while (busy);
  endtask

  // Read a register over and over while a case runs
  task automatic reader(logic [11:0] addr);
    logic [31:0] data;
    bit error;
    while (bench.reader_on) begin
      if (bench.fabric_reset_wanted || bench.fabric_reset_request || bench.fabric_in_reset) begin
        @(posedge hclk);
      end else begin
        ahb_read(addr, data, error);
        if (error) bench.reader_errors++;
      end
    end
  endtask

  task automatic run_reset_core();
    int acks_before;
    logic [47:0] target [LANES];
    write_config({bench.high_part, 14'h0456}, 32'h3);
    for (int round = 0; round < 4; round++) begin
      $display("[%0d] core reset %0d in mid-traffic", bench.cycle, round);
      bench.start_feed(1, 100000, 40);
      for (int w = 0; w < 6; w++) bench.hold_commits[w] = 1'b1;
      bench.hold_commits[40] = 1'b1;
      bench.send(bench.single_word(40, 1'b1, 9, 33));
      wait_warp(40);
      clk_cycles(bench.random_range(100, 200));

      // Queue the first accesses after the reset
      bench.pause_warp[40] = 1'b1;
      target[0] = bench.window_address(bench.reg_window[29:0], 9, 33);
      for (int lane = 1; lane < LANES; lane++) target[lane] = bench.window_address(bench.reg_window[29:0], lane, 33 + lane);
      bench.send(bench.build(40, 1'b1, SPACE_GENERIC, 32'h0000_0001, target));
      bench.send(bench.build(40, 1'b0, SPACE_GENERIC, '1, target));
      acks_before = bench.ack_count[40];

      // Reset with register traffic running
      bench.reader_on = 1'b1;
      bench.reader_errors = 0;
      fork
        reader(round == 0 ? REG_ERR_COUNT : REG_STATUS);
        reader(REG_ERR_COUNT);
      join_none
      fork
        core_reset(CORE_RESET_CYCLES + bench.random_range(0, 20) * round, 0.1 * bench.random_range(1, 9), 0.1 * bench.random_range(1, 9));
        begin
          while (!bench.core_in_reset) @(posedge clk);
          bench.pause_warp[40] = 1'b0;
        end
      join
      hclk_cycles(30);
      bench.reader_on = 1'b0;
      if (bench.reader_errors == 0) bench.fail("ERR_COUNT never answered ERROR during the core reset");
      for (int w = 0; w < 6; w++) bench.hold_commits[w] = 1'b0;

      // Store and hitting load right after the reset
      wait_ack(40, acks_before + 2);
      if (!bench.entry_pending[40][0]) bench.fail("store after the core reset does not hold entry 0");
      if (bench.last_replay[40] == 0) bench.fail("load after the core reset not replayed behind the pending store");
      bench.hold_commits[40] = 1'b0;
      bench.feed_budget = 0;
      finish_feed();
      wait_commits();
    end
    expect_counts();
  endtask

  task automatic run_reset_fabric();
    int write_id;
    int read_id;
    write_config({bench.high_part, 14'h0789}, 32'h3);

    // Conflict-free stream through a fabric reset
    $display("[%0d] fabric reset in a conflict-free stream", bench.cycle);
    bench.start_feed(2, 100000);
    clk_cycles(30);
    bench.ready_expected = 1'b1;
    fork
      fabric_reset(FABRIC_RESET_CYCLES + 3);
      begin
        while (!bench.fabric_in_reset) @(posedge hclk);
        write_id = bench.ahb_enqueue(REG_WINDOW, 1'b1, SIZE_WORD, {2'b0, bench.high_part, 14'h0789});
        read_id = bench.ahb_enqueue(REG_WINDOW, 1'b0, SIZE_WORD, 32'h0);
      end
    join
    ahb_wait(read_id);
    if (bench.ahb_result_error[write_id]) bench.fail("write in the first cycle after hresetn got ERROR");
    if (bench.ahb_result_start[write_id] != bench.fabric_release_h + 1) begin
      bench.fail($sformatf("write started %0d cycles after hresetn rose", bench.ahb_result_start[write_id] - bench.fabric_release_h));
    end
    $display("[%0d] write in the first hclk cycle after hresetn, read back %08h", bench.cycle, bench.ahb_result_data[read_id]);
    clk_cycles(100);
    bench.ready_expected = 1'b0;
    bench.feed_budget = 0;
    finish_feed();

    // Mixed traffic through a second fabric reset
    $display("[%0d] fabric reset in mixed traffic", bench.cycle);
    write_config({bench.high_part, 14'h0789}, 32'h3);
    bench.start_feed(1, 100000);
    clk_cycles(100);
    fabric_reset(FABRIC_RESET_CYCLES + bench.random_range(0, 10));
    clk_cycles(60);
    settle_config();
    clk_cycles(100);
    bench.feed_budget = 0;
    finish_feed();
    write_config({bench.high_part, 14'h0789}, 32'h3);
    bench.start_feed(1, 200);
    finish_feed();
    wait_commits();
    expect_counts();
  endtask

  localparam int DOMAIN_CORE = 0;
  localparam int DOMAIN_FABRIC = 1;
  localparam int DOMAIN_BOTH = 2;

  task automatic reset_domain(int domain);
    case (domain)
      DOMAIN_CORE: begin
        core_reset(CORE_RESET_CYCLES, 0.05 * bench.random_range(1, 20), 0.05 * bench.random_range(1, 20));
      end
      DOMAIN_FABRIC: begin
        fabric_reset(FABRIC_RESET_CYCLES);
      end
      default: begin
        fork
          core_reset(CORE_RESET_CYCLES, 0.05 * bench.random_range(1, 20), 0.05 * bench.random_range(1, 20));
          begin
            hclk_cycles(bench.random_range(0, 3));
            fabric_reset(FABRIC_RESET_CYCLES);
          end
        join
      end
    endcase
  endtask

  task automatic random_start();
    bench.start_feed(1, bench.random_range(4, 24), 46);
    bench.feed_warp[46] = 1'b0;
    bench.feed_warp[47] = 1'b0;
    clk_cycles(bench.random_range(0, 40));
  endtask

  // Reset one domain while WINDOW and ENABLE cross
  task automatic window_iteration(int domain, int offset, int index, logic [29:0] a, logic [29:0] b);
    config_t old;
    logic [29:0] new_window;
    logic [31:0] new_enable;
    old = bench.current_config();
    random_start();
    new_window = (old.window == a) ? b : a;
    new_enable = (index % 2 == 0) ? 32'h3 : (old.enable == 2'h3 ? 32'h2 : 32'h3);
    bench.pause_warp[47] = 1'b1;
    bench.send(bench.window_probe(a, b), 1'b1);
    bench.send(bench.window_probe(a, b), 1'b1);
    ahb_write(REG_WINDOW, {2'b0, new_window});
    if (new_enable != bench.reg_enable) ahb_write(REG_ENABLE, new_enable);
    if (domain == DOMAIN_FABRIC) hclk_cycles(offset);
    else clk_cycles(offset);
    fork
      reset_domain(domain);
      begin
        if (domain == DOMAIN_FABRIC) begin
          while (!bench.fabric_in_reset) @(posedge clk);
        end else begin
          while (!bench.core_in_reset) @(posedge clk);
        end
        bench.pause_warp[47] = 1'b0;
      end
    join
    wait_warp(47);
    finish_feed();

    // The settled copy matches the registers
    if (bench.reg_enable[0] == 1'b0) ahb_write(REG_ENABLE, 32'h3);
    settle_config();
    bench.send(bench.window_probe(a, b), 1'b1);
    wait_warp(47);
  endtask

  // Reset one domain while the counts cross
  task automatic count_iteration(int domain, int offset);
    logic [255:0] bits;
    bits = '0;
    for (int k = 0; k < 7; k++) bits[32 * k + 3] = 1'b1;
    if (!bench.warp_full(46)) begin
      fill_entries(46, 8, 40);
      bench.inject(1, 46, bits);
    end
    random_start();
    bench.send(bench.single_word(46, 1'b0, 12, 1900, 32'h0000_00FF));
    while (bench.inflight[46] == null) @(posedge clk);
    bench.reader_on = 1'b1;
    fork
      reader(REG_ERR_COUNT);
    join_none
    if (domain == DOMAIN_FABRIC) hclk_cycles(offset);
    else clk_cycles(offset);
    reset_domain(domain);
    wait_warp(46);
    finish_feed();
    hclk_cycles(20);
    bench.reader_on = 1'b0;
    hclk_cycles(4);
    expect_counts();
  endtask

  task automatic run_reset_min();
    logic [29:0] a;
    logic [29:0] b;
    int phase;
    int index;
    phase = bench.seed % 3;
    a = {bench.high_part, 14'h1555};
    b = {bench.high_part, 14'h2AAA};
    write_config({2'b0, a}, 32'h3);
    index = 0;

    // Window and enable copies
    for (int domain = DOMAIN_CORE; domain <= DOMAIN_BOTH; domain++) begin
      $display("[%0d] resets of domain %0d across the window copy", bench.cycle, domain);
      for (int offset = phase; offset < (domain == DOMAIN_CORE ? 40 : 18); offset += 3) begin
        window_iteration(domain, offset, index, a, b);
        index++;
      end
    end

    // Count copies
    for (int domain = DOMAIN_CORE; domain <= DOMAIN_BOTH; domain++) begin
      $display("[%0d] resets of domain %0d across the count copy", bench.cycle, domain);
      for (int offset = phase; offset < (domain == DOMAIN_CORE ? 40 : 18); offset += 3) begin
        count_iteration(domain, offset);
      end
    end
    bench.hold_commits[46] = 1'b0;
    bench.inject(1, 46, '0);
    wait_commits();
  endtask

  task automatic run_ahb();
    logic [31:0] data;
    bit error;
    int id;
    int ids [$];

    // Reset values
    $display("[%0d] register reset values", bench.cycle);
    ahb_read(REG_WINDOW, data, error);
    ahb_read(REG_ENABLE, data, error);
    ahb_read(REG_ERR_COUNT, data, error);
    if (data != 0) bench.fail("ERR_COUNT not zero after reset");
    ahb_read(REG_STATUS, data, error);
    if (data != 0) bench.fail($sformatf("STATUS %08h after both resets settled", data));

    // Writable bits
    $display("[%0d] register writes", bench.cycle);
    ahb_write(REG_WINDOW, 32'hFFFF_FFFF);
    ahb_read(REG_WINDOW, data, error);
    ahb_write(REG_ENABLE, 32'hFFFF_FFFF);
    ahb_read(REG_ENABLE, data, error);
    ahb_write(REG_WINDOW, 32'h1234_5678);
    ahb_write(REG_ENABLE, 32'h0000_0001);
    ahb_read(REG_WINDOW, data, error);
    ahb_read(REG_ENABLE, data, error);
    ahb_write(REG_ERR_COUNT, 32'h1);
    id = bench.ahb_enqueue(REG_STATUS, 1'b1, SIZE_WORD, 32'hFFFF_FFFF);
    ahb_wait(id);
    settle_config();

    // Unused addresses
    for (int i = 0; i < 6; i++) begin
      logic [11:0] addr;
      addr = (i == 0) ? 12'h010 : (i == 5) ? 12'hFFC : 12'(bench.random_range(5, 1023) * 4);
      ahb_write(addr, bench.random_word());
      ahb_read(addr, data, error);
    end
    ahb_read(REG_WINDOW, data, error);

    // Sizes other than a word
    $display("[%0d] transfer sizes", bench.cycle);
    for (int size = 0; size < 8; size++) begin
      if (size != SIZE_WORD) begin
        id = bench.ahb_enqueue(REG_WINDOW, 1'b1, 3'(size), 32'hAAAA_AAAA);
        ahb_wait(id);
        id = bench.ahb_enqueue(REG_ENABLE, 1'b0, 3'(size), 32'h0);
        ahb_wait(id);
        id = bench.ahb_enqueue(REG_ERR_COUNT, 1'b1, 3'(size), 32'h0);
        ahb_wait(id);
        id = bench.ahb_enqueue(12'h020, 1'b0, 3'(size), 32'h0);
        ahb_wait(id);
      end
    end
    ahb_read(REG_WINDOW, data, error);
    ahb_read(REG_ENABLE, data, error);

    // Back-to-back transfers, SEQ, errors in the pipeline
    $display("[%0d] back-to-back transfers", bench.cycle);
    ids.delete();
    ids.push_back(bench.ahb_enqueue(REG_WINDOW, 1'b1, SIZE_WORD, 32'h0ABC_DEF0));
    ids.push_back(bench.ahb_enqueue(REG_WINDOW, 1'b0, SIZE_WORD, 32'h0, TRANS_SEQ));
    ids.push_back(bench.ahb_enqueue(REG_ENABLE, 1'b1, SIZE_WORD, 32'h2, TRANS_SEQ));
    ids.push_back(bench.ahb_enqueue(REG_ENABLE, 1'b0, SIZE_WORD, 32'h0));
    ids.push_back(bench.ahb_enqueue(REG_WINDOW, 1'b1, 3'd1, 32'h1111_1111));
    ids.push_back(bench.ahb_enqueue(REG_WINDOW, 1'b0, SIZE_WORD, 32'h0));
    ids.push_back(bench.ahb_enqueue(12'h040, 1'b1, SIZE_WORD, 32'h5));
    ids.push_back(bench.ahb_enqueue(REG_STATUS, 1'b0, SIZE_WORD, 32'h0));
    ids.push_back(bench.ahb_enqueue(REG_ERR_COUNT, 1'b0, SIZE_WORD, 32'h0));
    ids.push_back(bench.ahb_enqueue(REG_ENABLE, 1'b0, 3'd0, 32'h0));
    ids.push_back(bench.ahb_enqueue(REG_WINDOW, 1'b1, SIZE_WORD, 32'h0000_0F0F));
    ids.push_back(bench.ahb_enqueue(REG_WINDOW, 1'b0, SIZE_WORD, 32'h0));
    ahb_wait(ids[$]);

    // Cycles that start no transfer
    $display("[%0d] cycles without a transfer", bench.cycle);
    ids.delete();
    ids.push_back(bench.ahb_enqueue(REG_WINDOW, 1'b1, SIZE_WORD, 32'h3333_3333, TRANS_IDLE));
    ids.push_back(bench.ahb_enqueue(REG_WINDOW, 1'b1, SIZE_WORD, 32'h3333_3333, TRANS_BUSY));
    ids.push_back(bench.ahb_enqueue(REG_WINDOW, 1'b1, SIZE_WORD, 32'h3333_3333, TRANS_NONSEQ, 1'b0));
    ids.push_back(bench.ahb_enqueue(REG_WINDOW, 1'b1, SIZE_WORD, 32'h3333_3333, TRANS_NONSEQ, 1'b1, 1'b1));
    ids.push_back(bench.ahb_enqueue(REG_ENABLE, 1'b1, SIZE_WORD, 32'h0, TRANS_SEQ, 1'b0));
    ids.push_back(bench.ahb_enqueue(REG_WINDOW, 1'b0, SIZE_WORD, 32'h0));
    ids.push_back(bench.ahb_enqueue(REG_ENABLE, 1'b0, SIZE_WORD, 32'h0));
    ahb_wait(ids[$]);
    settle_config();

    // Fabric reset with a write in the first cycle after it
    $display("[%0d] fabric reset and a transfer right after it", bench.cycle);
    for (int round = 0; round < 3; round++) begin
      fork
        fabric_reset(FABRIC_RESET_CYCLES + round * 7);
        begin
          while (!bench.fabric_in_reset) @(posedge hclk);
          ids.delete();
          ids.push_back(bench.ahb_enqueue(round == 1 ? REG_ENABLE : REG_WINDOW, 1'b1, SIZE_WORD, 32'h0000_0155 + round));
          ids.push_back(bench.ahb_enqueue(REG_WINDOW, 1'b0, SIZE_WORD, 32'h0));
          ids.push_back(bench.ahb_enqueue(REG_ENABLE, 1'b0, SIZE_WORD, 32'h0));
          ids.push_back(bench.ahb_enqueue(REG_ERR_COUNT, 1'b0, SIZE_WORD, 32'h0));
        end
      join
      ahb_wait(ids[$]);
      if (bench.ahb_result_start[ids[0]] != bench.fabric_release_h + 1) bench.fail("first transfer after hresetn did not start in the first cycle");
      if (bench.ahb_result_error[ids[0]]) bench.fail("first transfer after hresetn got ERROR");
      settle_config();
    end

    // Generic lanes follow the register
    write_config({bench.high_part, 14'h0042}, 32'h3);
    bench.start_feed(1, 200);
    finish_feed();
    wait_commits();
  endtask

  // Generic instruction with lanes 0 to first - 1 in the window, lane i in bank i, and the other lanes in lines outside it.
  // Stores use even rows and loads odd rows, so that no load of the stream hits a store and none is replayed.
  function automatic instr_t window_line_instruction(int w, bit store, int lines, int first);
    logic [47:0] target [LANES];
    logic [29:0] window;
    logic [29:0] outside;
    int row;
    logic [10:0] line_row [2];
    window = bench.reg_window[29:0];
    outside = window + 30'(bench.random_range(1, 1000));
    row = 2 * bench.random_range(0, ROWS / 2 - 1) + (store ? 0 : 1);
    line_row[0] = 11'(bench.random_word());
    line_row[1] = line_row[0] ^ 11'(bench.random_range(1, 2047));
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane < first) target[lane] = bench.window_address(window, lane, row);
      else target[lane] = {outside, line_row[lane % lines], 5'(bench.random_word()), 2'b0};
    end
    return bench.build(w, store, SPACE_GENERIC, '1, target);
  endfunction

  // Stream such instructions over every warp and measure the accepted rate once the stream is steady
  task automatic line_rate_stream(int lines);
    int start;
    int per_warp;
    int span;
    int first;
    real rate;
    per_warp = 10;
    bench.stretch_first = -1;
    bench.stretch_last = -1;
    bench.stretch_count = 0;
    $display("[%0d] generic stream with lane 0 in the window and %0d line requests per instruction", bench.cycle, lines);
    for (int i = 0; i < per_warp; i++) begin
      for (int w = 0; w < WARPS; w++) begin
        // Move the lowest global lane over 1 to 31 in the one-line stream, so that the coalescer starts on every lane
        first = lines == 1 ? 1 + (i * WARPS + w) % (LANES - 1) : 16;
        bench.send(window_line_instruction(w, (i + w) % 3 == 0, lines, first));
      end
    end

    // Measure from the third round of warps to the seventh
    start = bench.accepted_total;
    while (bench.accepted_total < start + 2 * WARPS) @(posedge clk);
    idle_cycles = 0;
    stalled_cycles = 0;
    bench.stretch_on = 1'b1;
    while (bench.accepted_total < start + 7 * WARPS) @(posedge clk);
    bench.stretch_on = 1'b0;
    wait_idle();
    wait_commits();

    // Check the rate
    span = int'(bench.stretch_last - bench.stretch_first);
    rate = real'(bench.stretch_count - 1) / real'(span);
    $display("[%0d] %0d instructions accepted in cycles %0d to %0d, %0.3f per cycle, col_ready low in %0d offered cycles",
             bench.cycle, bench.stretch_count, bench.stretch_first, bench.stretch_last, rate, stalled_cycles);
    if (idle_cycles > 0) bench.fail($sformatf("bench left col_valid low in %0d cycles of the measured stream", idle_cycles));
    if (span != lines * (bench.stretch_count - 1)) begin
      bench.fail($sformatf("%0d line requests per instruction, lane 0 in the window: %0.3f instructions per cycle, expected %0.3f (col_ready low in %0d offered cycles)",
                           lines, rate, 1.0 / lines, stalled_cycles));
    end
  endtask

  task automatic run_line_rate();
    write_config({bench.high_part, 14'h1A5A}, 32'h3);

    // Commit every entry a few cycles after the store's last bank_done
    bench.write_delay_max = 3;
    bench.commit_delay_max = 4;
    line_rate_stream(1);
    line_rate_stream(2);
    bench.write_delay_max = 12;
    bench.commit_delay_max = 10;
  endtask

  // Generic load with its even lanes in one window and its odd lanes in another, lane i in bank i
  function automatic instr_t split_probe(int w, logic [29:0] even, logic [29:0] odd);
    logic [47:0] target [LANES];
    for (int lane = 0; lane < LANES; lane++) target[lane] = bench.window_address(lane % 2 == 0 ? even : odd, lane, 300 + lane);
    return bench.build(w, 1'b0, SPACE_GENERIC, '1, target);
  endfunction

  // Time of the hclk edge at which hcycle reaches a given count, from the clock generator's 0.3 ns start
  function automatic realtime hclk_edge_time(longint count);
    return 0.3 + HCLK_HALF_NS + HCLK_NS * (count - 1);
  endfunction

  // Write a register and then WINDOW in the next transfer, and reset the core a given time after the second write
  task automatic reset_after_write(string name, logic [11:0] addr, logic [31:0] data, real delay);
    localparam logic [29:0] OLD_WINDOW = 30'h5000;
    localparam logic [29:0] NEW_WINDOW = 30'h5001;
    localparam int PROBE_WARP = 47;
    int first_id;
    int second_id;
    int acks;
    int waited;
    int status_id;
    bit accepted;
    realtime write_end;
    logic [31:0] shared_seen;
    logic [31:0] global_seen;
    logic [31:0] status;

    // Start from a settled copy of the old window
    ahb_write(REG_WINDOW, {2'b0, OLD_WINDOW});
    ahb_write(REG_ENABLE, 32'h3);
    settle_config();

    // Queue both writes back to back and find the edge that ends the second one
    first_id = bench.ahb_enqueue(addr, 1'b1, SIZE_WORD, data);
    second_id = bench.ahb_enqueue(REG_WINDOW, 1'b1, SIZE_WORD, {2'b0, NEW_WINDOW});
    while (!bench.ahb_result_start.exists(second_id)) @(posedge hclk);
    write_end = hclk_edge_time(bench.ahb_result_start[second_id] + 1);
    if (write_end + delay < $realtime) bench.fail("bench: reset time already passed");
    $display("[%0d] %s written, then WINDOW %08h, rst_n falls %0.1f ns after the second write", bench.cycle, name, NEW_WINDOW, delay);

    // Reset for the minimum length and queue the probe meanwhile
    acks = bench.ack_count[PROBE_WARP];
    fork
      core_reset(CORE_RESET_CYCLES, write_end + delay - $realtime, 0.4);
      begin
        while (!bench.core_in_reset) @(posedge clk);
        bench.send(split_probe(PROBE_WARP, OLD_WINDOW, NEW_WINDOW));
      end
    join
    if (bench.ahb_result_error[first_id] || bench.ahb_result_error[second_id]) bench.fail("register write before the core reset got ERROR");

    // Watch the probe from its acceptance to its acknowledge
    accepted = 1'b0;
    waited = 0;
    shared_seen = '0;
    global_seen = '0;
    while (bench.ack_count[PROBE_WARP] == acks) begin
      @(posedge clk);
      if (!accepted && col_ready) begin
        if (!col_valid) bench.fail("probe not offered in the first cycle of col_ready");
        accepted = 1'b1;
        status_id = bench.ahb_enqueue(REG_STATUS, 1'b0, SIZE_WORD, 32'h0);
      end else if (!accepted) begin
        waited++;
      end
      for (int b = 0; b < BANKS; b++) begin
        if (bank_valid[b] && bank_warp[6 * (b / SLICE_BANKS) +: 6] == PROBE_WARP) shared_seen |= bank_lanes[32 * b +: 32];
      end
      if (lrq_valid && lrq_warp == PROBE_WARP) global_seen |= lrq_lanes;
    end
    ahb_wait(status_id);
    status = bench.ahb_result_data[status_id];
    $display("[%0d] col_ready after %0d cycles, probe shared lanes %08h, global lanes %08h, STATUS at acceptance %08h",
             bench.cycle, waited, shared_seen, global_seen, status);
    if (shared_seen != 32'hAAAA_AAAA || global_seen != 32'h5555_5555) begin
      bench.fail($sformatf("%s, then WINDOW %08h, rst_n %0.1f ns later: first probe shared lanes %08h, global lanes %08h, expected aaaaaaaa and 55555555",
                           name, NEW_WINDOW, delay, shared_seen, global_seen));
    end
    settle_config();
  endtask

  task automatic run_reset_copy();
    string name [3] = '{"ERR_COUNT", "ENABLE", "WINDOW"};
    logic [11:0] addr [3] = '{REG_ERR_COUNT, REG_ENABLE, REG_WINDOW};
    logic [31:0] data [3] = '{32'h0, 32'h3, 32'h5000};
    for (int kind = 0; kind < 3; kind++) begin
      $display("[%0d] core resets right after a write of %s and a write of WINDOW", bench.cycle, name[kind]);
      for (int step = 0; step <= 10; step++) reset_after_write(name[kind], addr[kind], data[kind], 0.1 * step);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Runs aimed at the partitions

  localparam int ECC_WARP = 20;
  localparam int ECC_CLEAN = 0;
  localparam int ECC_SINGLE = 1;
  localparam int ECC_DOUBLE = 2;
  localparam logic [25:0] ROWSET_OVERFLOW = 26'h100_0000;

  function automatic logic [25:0] two_rows(logic [10:0] first, logic [10:0] second);
    return {2'b00, 1'b1, second, 1'b1, first};
  endfunction

  function automatic logic [25:0] one_row(logic [10:0] first);
    return {2'b00, 1'b0, 11'b0, 1'b1, first};
  endfunction

  // Index of the data bit at a codeword position, or -1 for a check bit or the parity bit
  function automatic int data_index(int position);
    int index;
    index = 0;
    for (int p = 3; p < 32; p++) begin
      if (!is_check_position(p)) begin
        if (p == position) return index;
        index++;
      end
    end
    return -1;
  endfunction

  // Codeword that bank b reads in one step of the SEC-DED sweep, and the row its lane asks for
  function automatic void ecc_case(int kind, int step, int b, output logic [31:0] code, output logic [10:0] probe);
    logic [10:0] row;
    logic [10:0] absent;
    logic [25:0] data;
    int gaps [8] = '{1, 2, 3, 5, 8, 13, 16, 31};
    int position;
    int index;
    row = 11'(677 + 73 * b);
    absent = row ^ 11'h400;
    data = step % 2 == 0 ? two_rows(row, ~row) : two_rows(~row, row);
    code = secded_encode(data);
    case (kind)
      ECC_CLEAN: begin
        case (step)
          0: probe = row;
          1: probe = ~row;
          2: probe = ~row;
          3: probe = row;
          4: begin
            code = secded_encode(one_row(row));
            probe = 11'd0;
          end
          5: begin
            code = '0;
            probe = 11'd0;
          end
          6: begin
            code = secded_encode(ROWSET_OVERFLOW);
            probe = absent;
          end
          default: probe = absent;
        endcase
      end
      ECC_SINGLE: begin
        position = (step + b) % 32;
        index = data_index(position);
        code[position] = ~code[position];
        if (index == 24) probe = absent;
        else if (index >= 12 && index <= 23) probe = data[22:12];
        else probe = data[10:0];
      end
      default: begin
        position = (3 * step + b) % 32;
        code[position] = ~code[position];
        code[(position + gaps[step]) % 32] = ~code[(position + gaps[step]) % 32];
        probe = absent;
      end
    endcase
  endfunction

  // Flip the reads of one warp so that its pending entry shows the given codewords in every bank
  function automatic void show_codes(int w, int e, logic [31:0] code [BANKS]);
    logic [255:0] bits;
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < SLICE_BANKS; k++) begin
        bits[32 * k +: 32] = code[8 * s + k] ^ secded_encode(bench.rowset_model[w][e][8 * s + k]);
      end
      bench.inject(s, w, bits);
    end
  endfunction

  task automatic wait_acks(int first_warp, int warps, int acks_seen [WARPS]);
    for (int w = first_warp; w < first_warp + warps; w++) wait_ack(w, acks_seen[w] + 1);
  endtask

  task automatic run_ecc_bits();
    int w;
    int acks_seen [WARPS];
    int steps [3] = '{8, 32, 8};
    int banks [LANES];
    logic [10:0] rows [LANES];
    int row_numbers [LANES];
    logic [31:0] code [BANKS];
    logic [31:0] empty [BANKS];
    bit settled;
    write_config({bench.high_part, 14'h0BCD}, 32'h3);

    // Leave entry e as the only pending entry of warp 20 + e
    $display("[%0d] one pending entry in each of four warps", bench.cycle);
    for (int e = 0; e < ENTRIES; e++) begin
      w = ECC_WARP + e;
      for (int k = 0; k < ENTRIES; k++) bench.hold_entry[w][k] = 1'b1;
      for (int k = 0; k <= e; k++) bench.send(bench.single_word(w, 1'b1, 9 * k + e, 40 + k));
    end
    wait_idle();
    for (int e = 0; e < ENTRIES; e++) begin
      for (int k = 0; k < e; k++) bench.hold_entry[ECC_WARP + e][k] = 1'b0;
    end

    // Wait for the other entries to be returned long enough for exact snapshots
    do begin
      @(posedge clk);
      settled = 1'b1;
      for (int e = 0; e < ENTRIES; e++) begin
        for (int k = 0; k < ENTRIES; k++) begin
          if (bench.entry_pending[ECC_WARP + e][k] != (k == e) || bench.entry_freed[ECC_WARP + e][k] > bench.cycle - 6) settled = 1'b0;
        end
      end
    end while (!settled);

    // Sweep clean codewords, single errors at every position and double errors
    for (int kind = ECC_CLEAN; kind <= ECC_DOUBLE; kind++) begin
      $display("[%0d] SEC-DED %s codewords on every entry and bank", bench.cycle, kind == ECC_CLEAN ? "clean" : kind == ECC_SINGLE ? "single-error" : "double-error");
      for (int step = 0; step < steps[kind]; step++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          w = ECC_WARP + e;
          for (int b = 0; b < BANKS; b++) begin
            ecc_case(kind, step, b, code[b], rows[b]);
            banks[b] = b;
            row_numbers[b] = int'(rows[b]);
          end
          show_codes(w, e, code);
          acks_seen[w] = bench.ack_count[w];
          bench.pause_on_ack[w] = 1'b1;
          bench.send(bench.shared_instruction(w, 1'b0, '1, banks, row_numbers));
        end
        wait_acks(ECC_WARP, ENTRIES, acks_seen);

        // Let the replays through with every codeword read as empty
        for (int b = 0; b < BANKS; b++) empty[b] = '0;
        for (int e = 0; e < ENTRIES; e++) begin
          show_codes(ECC_WARP + e, e, empty);
          bench.pause_warp[ECC_WARP + e] = 1'b0;
        end
        for (int e = 0; e < ENTRIES; e++) wait_warp(ECC_WARP + e);
      end
      expect_counts();
    end

    for (int e = 0; e < ENTRIES; e++) begin
      for (int s = 0; s < SLICES; s++) bench.inject(s, ECC_WARP + e, '0);
      for (int k = 0; k < ENTRIES; k++) bench.hold_entry[ECC_WARP + e][k] = 1'b0;
    end
    wait_commits();
  endtask

  // Load or store with the given number of groups in every slice, all lanes of a slice in one bank
  function automatic instr_t grouped_instruction(int w, bit store, int groups, int bank, int row);
    int banks [LANES];
    int rows [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      banks[lane] = 8 * (lane % SLICES) + bank;
      rows[lane] = row + (lane / SLICES) % groups;
    end
    return bench.shared_instruction(w, store, '1, banks, rows);
  endfunction

  task automatic run_fifo();
    int heads [6] = '{1, 2, 3, 4, 5, 8};
    int followers [6] = '{0, 1, 2, 3, 5, 8};
    int w;
    int groups;
    write_config({bench.high_part, 14'h0D0D}, 32'h3);

    // Head of h groups in every slice, then n instructions right behind it, back to back or spaced
    $display("[%0d] slice FIFOs filled behind heads of 1 to 8 groups", bench.cycle);
    w = 0;
    for (int h = 0; h < 6; h++) begin
      for (int n = 0; n < 6; n++) begin
        for (int spaced = 0; spaced < 2; spaced++) begin
          bench.send(grouped_instruction(w % WARPS, 1'b0, heads[h], bench.random_range(0, 7), 200 + 8 * h));
          w++;
          clk_cycles(1);
          for (int i = 0; i < followers[n]; i++) begin
            groups = (i % 3 == 2) ? 2 : 1;
            bench.send(grouped_instruction(w % WARPS, bench.chance(20), groups, bench.random_range(0, 7), 300 + 2 * i));
            w++;
            if (spaced == 1) clk_cycles(1 + i % 3);
          end
          wait_idle();
        end
      end
    end

    // One slice full behind a 32-group head while the front end waits for its credits
    $display("[%0d] one slice FIFO full", bench.cycle);
    for (int s = 0; s < SLICES; s++) begin
      bench.send(bench.conflict_instruction(w % WARPS, 1'b0, 8 * s + 3, 32));
      w++;
      clk_cycles(1);
      for (int i = 0; i < 8; i++) begin
        bench.send(grouped_instruction(w % WARPS, 1'b0, 1 + i % 2, i % 8, 600 + i));
        w++;
      end
      wait_idle();
    end

    // Two-group loads back to back, then one-group loads, which pop every cycle
    $display("[%0d] back-to-back pops", bench.cycle);
    for (int i = 0; i < 24; i++) bench.send(grouped_instruction(i, 1'b0, 2, i % 8, 700));
    for (int i = 24; i < 48; i++) bench.send(grouped_instruction(i, 1'b0, 1, i % 8, 710));
    wait_idle();
    wait_commits();
  endtask

  // Global or generic load whose lanes all add the same operands
  function automatic instr_t operand_instruction(int w, logic [1:0] space, logic [47:0] base, logic [31:0] imm, logic [31:0] offset);
    instr_t in;
    in = '0;
    in.warp = 6'(w);
    in.opcode = {1'b0, space};
    in.base = base;
    in.imm = imm;
    in.mask = '1;
    for (int lane = 0; lane < LANES; lane++) in.offset[32 * lane +: 32] = offset;
    return in;
  endfunction

  // Base, immediate and offset bits whose lane sum and carry vectors are given, each one placed in a random operand
  function automatic void split_operands(logic [31:0] sum, logic [31:0] carry, output logic [31:0] base, output logic [31:0] imm,
                                         output logic [31:0] offset);
    logic [2:0] one;
    for (int i = 0; i < 32; i++) begin
      one = 3'b001 << bench.random_range(0, 2);
      if (sum[i] && carry[i]) {base[i], imm[i], offset[i]} = 3'b111;
      else if (sum[i]) {base[i], imm[i], offset[i]} = one;
      else if (carry[i]) {base[i], imm[i], offset[i]} = ~one;
      else {base[i], imm[i], offset[i]} = 3'b000;
    end
  endfunction

  // Lower operands whose sum carries the given count into bit 32, with an immediate of the given sign
  function automatic void carry_operands(int carries, bit negative, output logic [31:0] base, output logic [31:0] imm, output logic [31:0] offset);
    case ({carries[1:0], negative})
      3'b000: begin
        base = bench.random_word() & 32'h3FFF_FFFF;
        imm = bench.random_word() & 32'h3FFF_FFFF;
        offset = bench.random_word() & 32'h3FFF_FFFF;
      end
      3'b001: begin
        base = bench.random_word() & 32'h1FFF_FFFF;
        imm = 32'h8000_0000 | (bench.random_word() & 32'h1FFF_FFFF);
        offset = bench.random_word() & 32'h1FFF_FFFF;
      end
      3'b010: begin
        base = 32'h8000_0000 | bench.random_word();
        imm = 32'h4000_0000 | (bench.random_word() & 32'h3FFF_FFFF);
        offset = 32'h4000_0000 | (bench.random_word() & 32'h3FFF_FFFF);
      end
      3'b011: begin
        base = 32'h8000_0000 | (bench.random_word() & 32'h3FFF_FFFF);
        imm = 32'h8000_0000 | bench.random_word();
        offset = bench.random_word() & 32'h3FFF_FFFF;
      end
      3'b100: begin
        base = 32'hE000_0000 | bench.random_word();
        imm = 32'h6000_0000 | (bench.random_word() & 32'h1FFF_FFFF);
        offset = 32'hE000_0000 | bench.random_word();
      end
      default: begin
        base = 32'hE000_0000 | bench.random_word();
        imm = 32'hE000_0000 | bench.random_word();
        offset = 32'hE000_0000 | bench.random_word();
      end
    endcase
  endfunction

  // Upper base bits with a run of ones or zeros below a given bit, as the increment and decrement see them
  function automatic logic [15:0] upper_pattern(int kind, int length);
    logic [31:0] random;
    logic [31:0] run;
    random = bench.random_word();
    run = (32'h1 << length) - 32'h1;
    case (kind)
      0: return 16'((random << (length + 1)) | run);
      1: return 16'((random << (length + 1)) | (32'h1 << length));
      default: return 16'((random << (length + 2)) | (run << 1) | (random & 32'h1));
    endcase
  endfunction

  task automatic run_carries();
    logic [31:0] run;
    logic [31:0] base;
    logic [31:0] imm;
    logic [31:0] offset;
    logic [29:0] window;
    logic [29:0] upper;
    logic [47:0] target;
    int w;
    write_config({bench.high_part, 14'h2C93}, 32'h3);

    // Carries generated at every bit and carried to every bit above it, and the same runs without a carry
    $display("[%0d] carry runs across every prefix boundary of the lane adders", bench.cycle);
    w = 0;
    for (int first = 0; first < 32; first++) begin
      for (int last = first; last < 32; last++) begin
        run = (last == 31 ? 32'hFFFF_FFFF : (32'h1 << (last + 1)) - 32'h1) & ~((32'h1 << first) - 32'h1);
        if (first > 0) begin
          split_operands(run, 32'h1 << (first - 1), base, imm, offset);
          bench.send(operand_instruction(w % WARPS, SPACE_GLOBAL, {16'(bench.random_word()), base}, imm, offset));
          w++;
        end
        split_operands(run, 32'h0, base, imm, offset);
        bench.send(operand_instruction(w % WARPS, SPACE_GLOBAL, {16'(bench.random_word()), base}, imm, offset));
        w++;
      end
    end
    wait_idle();

    // Upper bits incremented, decremented or raised by two, across the whole address range
    $display("[%0d] upper address bits for every carry count and immediate sign", bench.cycle);
    for (int kind = 0; kind < 3; kind++) begin
      for (int length = 0; length <= 16; length++) begin
        for (int carries = 0; carries < 3; carries++) begin
          for (int negative = 0; negative < 2; negative++) begin
            carry_operands(carries, negative[0], base, imm, offset);
            bench.send(operand_instruction(w % WARPS, SPACE_GLOBAL, {upper_pattern(kind, length), base}, imm, offset));
            w++;
          end
        end
      end
    end
    wait_idle();

    // Generic lanes in the window, next to it and one bit off, from random operands
    for (int round = 0; round < 2; round++) begin
      window = round == 0 ? {bench.high_part, 14'h2C93} : ~{bench.high_part, 14'h2C93};
      write_config({2'b0, window}, 32'h3);
      $display("[%0d] window compare against %08h from random operands", bench.cycle, window);
      for (int i = 0; i < 96; i++) begin
        case (i % 4)
          0, 1: upper = window;
          2: upper = window ^ (30'h1 << ((i / 4) % 30));
          default: upper = (i % 8 == 3) ? window + 30'd1 : window - 30'd1;
        endcase
        case (i % 3)
          0: target = {upper, 18'(bench.random_word())};
          1: target = {upper, 18'h0_0000};
          default: target = {upper, 18'h3_FFFF};
        endcase
        offset = bench.random_word();
        imm = bench.random_word();
        bench.send(operand_instruction(w % WARPS, SPACE_GENERIC, target - {16'b0, offset} - {{16{imm[31]}}, imm}, imm, offset));
        w++;
      end
      wait_idle();
    end
  endtask

  // Shared lane of entry k in the entries run
  function automatic int entry_bank(int w, int k);
    return (w + 9 * k) % BANKS;
  endfunction

  function automatic int entry_row(int w, int k, int round);
    return 1000 + 8 * w + 4 * round + k;
  endfunction

  // Load with one lane on the row of each entry
  function automatic instr_t entry_probe(int w, int round);
    int banks [LANES];
    int rows [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      banks[lane] = entry_bank(w, lane % ENTRIES);
      rows[lane] = entry_row(w, lane % ENTRIES, round);
    end
    return bench.shared_instruction(w, 1'b0, 32'h0000_000F, banks, rows);
  endfunction

  task automatic run_entries();
    int acks_seen [WARPS];
    int order [ENTRIES];
    logic [31:0] expected;
    bit busy;
    write_config({bench.high_part, 14'h1E1E}, 32'h3);

    for (int round = 0; round < 3; round++) begin

      // Fill every entry of every warp, the first store of round 1 one or two cycles after a commit of its entry
      $display("[%0d] round %0d: every entry of every warp taken", bench.cycle, round);
      for (int w = 0; w < WARPS; w++) begin
        for (int k = 0; k < ENTRIES; k++) bench.hold_entry[w][k] = 1'b1;
        if (round == 1) begin
          bench.collide_entry[w] = 0;
          bench.collide_lead[w] = 1 + w % 2;
        end
      end
      for (int k = 0; k < ENTRIES; k++) begin

        // Meet the store that takes the last entry with a commit of that entry, which returns it
        if (round == 2 && k == ENTRIES - 1) begin
          $display("[%0d] round %0d: commits of the last entry from 0 to 2 cycles after its store", bench.cycle, round);
          for (int w = 0; w < WARPS; w++) begin
            bench.collide_entry[w] = k;
            bench.collide_lead[w] = -(w % 3);
            bench.send(bench.single_word(w, 1'b1, entry_bank(w, k), 2000 + w));
          end
          wait_idle();
        end

        for (int w = 0; w < WARPS; w++) bench.send(bench.single_word(w, 1'b1, entry_bank(w, k), entry_row(w, k, round)));
        wait_idle();
      end
      for (int w = 0; w < WARPS; w++) begin
        if (!bench.warp_full(w)) bench.fail($sformatf("warp %0d not full after four stores", w));
        acks_seen[w] = bench.ack_count[w];
        bench.pause_on_ack[w] = 1'b1;
        bench.send(entry_probe(w, round));
      end
      wait_acks(0, WARPS, acks_seen);

      // Return the entries one at a time, in an order that differs between warps
      for (int step = 0; step < ENTRIES; step++) begin
        for (int w = 0; w < WARPS; w++) begin
          for (int k = 0; k < ENTRIES; k++) order[k] = k;
          for (int k = 0; k < (w + round) % 24; k++) begin
            int swap;
            swap = order[k % 3];
            order[k % 3] = order[k % 3 + 1];
            order[k % 3 + 1] = swap;
          end
          bench.hold_entry[w][order[step]] = 1'b0;
        end

        // Wait for the commits, and for exact snapshots after them
        do begin
          @(posedge clk);
          busy = 1'b0;
          for (int w = 0; w < WARPS; w++) begin
            for (int k = 0; k < ENTRIES; k++) begin
              if (!bench.hold_entry[w][k] && (bench.entry_pending[w][k] || bench.entry_freed[w][k] > bench.cycle - 6)) busy = 1'b1;
            end
          end
        end while (busy);

        // The replay probes the entries still pending
        for (int w = 0; w < WARPS; w++) begin
          acks_seen[w] = bench.ack_count[w];
          if (step < ENTRIES - 1) bench.pause_on_ack[w] = 1'b1;
          bench.pause_warp[w] = 1'b0;
        end
        wait_acks(0, WARPS, acks_seen);
        for (int w = 0; w < WARPS; w++) begin
          expected = '0;
          for (int k = 0; k < ENTRIES; k++) begin
            if (bench.hold_entry[w][k]) expected[k] = 1'b1;
          end
          if (bench.last_replay[w] != expected) begin
            bench.fail($sformatf("warp %0d: replay %08h after %0d commits, pending entries %04b", w, bench.last_replay[w], step + 1, expected[3:0]));
          end
        end
      end
      wait_idle();
      wait_commits();
    end
  endtask

  task automatic run_credits();
    write_config({bench.high_part, 14'h0C0C}, 32'h3);

    // Isolated loads 13 cycles apart, each at the stated latency while the tag pointers turn over
    $display("[%0d] isolated loads at every offset of the tag pointers", bench.cycle);
    bench.latency_exact = 1'b1;
    for (int i = 0; i < 72; i++) begin
      bench.send(bench.all_banks(i % WARPS, 1'b0, 1200 + i));
      clk_cycles(13);
    end
    wait_idle();
    bench.latency_exact = 1'b0;

    // Each slice out of credits while the others stream
    $display("[%0d] each slice out of credits", bench.cycle);
    for (int s = 0; s < SLICES; s++) begin
      for (int w = 0; w < 6; w++) bench.send(bench.conflict_instruction(w, w % 2, 8 * s + w, 32));
      for (int w = 6; w < WARPS; w++) bench.send(bench.all_banks(w, w % 5 == 0, 1000 + 8 * s + w));
      wait_idle();
    end

    // Bursts of one to six long instructions into full credits
    $display("[%0d] bursts from full credits", bench.cycle);
    for (int n = 1; n <= 6; n++) begin
      for (int w = 0; w < n; w++) bench.send(grouped_instruction(w, 1'b0, 8, w % 8, 100 * n));
      wait_idle();
    end
    wait_commits();
  endtask

  // Instruction whose lanes reach a few lines, far apart, from a random start and 32-bit offsets
  function automatic instr_t spread_instruction(int w, bit store, logic [1:0] space, int lines);
    instr_t in;
    logic [47:0] start;
    logic [47:0] target;
    logic [31:0] line_offset [4];
    logic [29:0] window;
    in = '0;
    in.warp = 6'(w);
    in.opcode = {store, space};
    in.mask = bench.chance(70) ? '1 : bench.random_word();
    in.imm = bench.random_word();
    window = bench.reg_window[29:0];
    if (space == SPACE_GENERIC) start = {window, 18'(bench.random_word())} - {17'b0, bench.random_word() >> 1};
    else start = {16'(bench.random_word()), bench.random_word()};
    for (int j = 0; j < 4; j++) line_offset[j] = bench.random_word();
    for (int lane = 0; lane < LANES; lane++) begin
      if (space == SPACE_GENERIC && bench.chance(50)) begin
        target = {window, 11'(bench.random_range(0, 7)), 5'(bench.random_word()), 2'(bench.random_word())};
      end else begin
        target = start + {16'b0, line_offset[bench.random_range(0, lines - 1)][31:7], 5'(bench.random_word()), 2'(bench.random_word())};
      end
      in.offset[32 * lane +: 32] = 32'(target - start);
    end
    in.base = start - {{16{in.imm[31]}}, in.imm};
    return in;
  endfunction

  // Wait for a warp's acknowledge, failing after a given number of cycles
  task automatic ack_within(int w, int count, int cycles, string what);
    for (int i = 0; i < cycles && bench.ack_count[w] < count; i++) @(posedge clk);
    if (bench.ack_count[w] < count) bench.fail($sformatf("%s not acknowledged within %0d cycles", what, cycles));
  endtask

  // Store of the full warp whose lanes all miss the window in one line, with its base in reach of the window
  function automatic instr_t near_window_store(int w);
    logic [47:0] target [LANES];
    logic [29:0] window;
    window = bench.reg_window[29:0];
    for (int lane = 0; lane < LANES; lane++) target[lane] = {window[29:14], window[13:0] ^ 14'h2000, 11'd0, 5'(lane), 2'b0};
    return bench.build(w, 1'b1, SPACE_GENERIC, '1, target);
  endfunction

  // Store that needs an entry of the full warp waits, right behind a load, until one entry is returned
  task automatic wait_for_entry(int w, instr_t store, int e, int first);
    int acks;
    acks = bench.ack_count[w];
    bench.backstop_cycle = -1;
    bench.backstop_released = 1'b0;
    bench.pause_warp[w] = 1'b1;
    bench.chain_next[first] = w;
    bench.send(store);
    bench.send(bench.all_banks(first, 1'b0, 1700));
    while (bench.inflight[w] == null) @(posedge clk);

    // Offer other warps while ready is low
    for (int other = 24; other < 32; other++) bench.send(bench.global_instruction(other, 1'b0, 2));
    clk_cycles(40);
    if (bench.backstop_cycle < 0) bench.fail($sformatf("store to full warp %0d not seen waiting for an entry", w));
    if (bench.ack_count[w] != acks) bench.fail($sformatf("store to full warp %0d acknowledged before an entry was free", w));
    bench.hold_entry[w][e] = 1'b0;
    while (bench.entry_pending[w][e]) @(posedge clk);
    bench.hold_entry[w][e] = 1'b1;
    ack_within(w, acks + 1, 60, "store after its entry was returned");
    wait_idle();
    if (!bench.warp_full(w)) bench.fail($sformatf("warp %0d not full again after the waiting store", w));
  endtask

  task automatic run_skid();
    logic [1:0] space;
    int choice;
    int acks;
    instr_t in;
    logic [47:0] target [LANES];
    write_config({bench.high_part, 14'h0A5A}, 32'h3);

    // Back-to-back instructions held in the input buffer behind multi-line requests
    $display("[%0d] back-to-back instructions through the input buffer", bench.cycle);
    for (int i = 0; i < 192; i++) begin
      choice = bench.random_range(0, 99);
      space = choice < 45 ? SPACE_GLOBAL : choice < 80 ? SPACE_GENERIC : choice < 95 ? SPACE_SHARED : SPACE_RESERVED;
      bench.send(spread_instruction(i % WARPS, bench.chance(25), space, bench.random_range(1, 4)));
    end
    wait_idle();
    wait_commits();

    // Fill warp 7 and send it stores that need no entry
    $display("[%0d] stores that need no entry sent to a full warp", bench.cycle);
    for (int k = 0; k < ENTRIES; k++) begin
      bench.hold_entry[7][k] = 1'b1;
      bench.send(bench.single_word(7, 1'b1, 2 * k + 1, 520 + k));
    end
    wait_warp(7);
    if (!bench.warp_full(7)) bench.fail("warp 7 not full after four stores");
    bench.ignore_full = 1'b1;
    bench.backstop_warp = 7;

    // A global store, and a load right behind it at the stated latency
    bench.latency_exact = 1'b1;
    bench.pause_warp[8] = 1'b1;
    bench.chain_next[7] = 8;
    bench.send(bench.global_instruction(7, 1'b1, 1));
    bench.send(bench.all_banks(8, 1'b0, 1600));
    wait_warp(7);
    wait_warp(8);
    bench.latency_exact = 1'b0;

    // Generic stores whose lanes all miss the window, alone and right behind a load
    acks = bench.ack_count[7];
    bench.send(near_window_store(7));
    ack_within(7, acks + 1, 30, "generic store to the full warp with no lane in the window");
    bench.pause_warp[7] = 1'b1;
    bench.chain_next[9] = 7;
    bench.send(near_window_store(7));
    bench.send(bench.all_banks(9, 1'b0, 1601));
    ack_within(7, acks + 2, 30, "generic store behind a load, with no lane in the window");

    // Reserved space and an empty mask
    in = bench.all_banks(7, 1'b1, 1602);
    in.opcode = {1'b1, SPACE_RESERVED};
    bench.send(in);
    bench.send(bench.single_word(7, 1'b1, 4, 1603, 32'h0));
    ack_within(7, acks + 4, 60, "reserved and empty stores to the full warp");
    wait_idle();
    if (!bench.warp_full(7)) bench.fail("warp 7 lost an entry to a store that needs none");

    // Stores that need an entry wait, behind a load, with other warps queued behind them
    $display("[%0d] stores that wait for a free entry", bench.cycle);
    wait_for_entry(7, bench.single_word(7, 1'b1, 12, 1604), 2, 10);
    for (int lane = 0; lane < LANES; lane++) target[lane] = bench.window_address(bench.reg_window[29:0], 13, 1605);
    wait_for_entry(7, bench.build(7, 1'b1, SPACE_GENERIC, 32'h0000_0001, target), 0, 11);
    bench.ignore_full = 1'b0;
    bench.backstop_warp = -1;
    for (int k = 0; k < ENTRIES; k++) bench.hold_entry[7][k] = 1'b0;
    wait_idle();
    wait_commits();
  endtask

  // Row count of bank k in a shaped store, zero to four
  function automatic int shaped_count(int k, int turn);
    return (k + turn) % 5;
  endfunction

  // Row of slot j, the first two all clear or all set
  function automatic int shaped_row(int polarity, int slot);
    case (slot)
      0: return polarity == 0 ? 11'h000 : 11'h7FF;
      1: return polarity == 0 ? 11'h7FF : 11'h000;
      2: return 11'h555;
      default: return 11'h2AA;
    endcase
  endfunction

  // Row that lane j of a bank probes, the last two held only by an overflow
  function automatic int probe_row(int polarity, int slot);
    if (slot < 2) return shaped_row(polarity, slot);
    return slot == 2 ? 11'h555 : 11'h0F0;
  endfunction

  // Store of four groups in slice s, lane 4k + j carrying slot j of bank k.
  // The builder holds both slots and the overflow flag of a bank with up to three rows between the
  // groups, so a fault in its accumulator changes the row set written.
  function automatic instr_t shaped_store(int w, int s, int turn, int polarity);
    int banks [LANES];
    int rows [LANES];
    logic [31:0] mask;
    mask = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      banks[lane] = 8 * s + lane / 4;
      rows[lane] = shaped_row(polarity, lane % 4);
      if (lane % 4 < shaped_count(lane / 4, turn)) mask[lane] = 1'b1;
    end
    return bench.shared_instruction(w, 1'b1, mask, banks, rows);
  endfunction

  // Load of four rows in every bank of slice s
  function automatic instr_t shaped_probe(int w, int s, int polarity);
    int banks [LANES];
    int rows [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      banks[lane] = 8 * s + lane / 4;
      rows[lane] = probe_row(polarity, lane % 4);
    end
    return bench.shared_instruction(w, 1'b0, '1, banks, rows);
  endfunction

  // Lanes of the probe that the shaped store's row sets must replay
  function automatic logic [31:0] shaped_hits(int turn);
    logic [31:0] hits;
    int count;
    for (int lane = 0; lane < LANES; lane++) begin
      count = shaped_count(lane / 4, turn);
      hits[lane] = count >= 3 || (lane % 4 < count && lane % 4 < 2);
    end
    return hits;
  endfunction

  task automatic run_row_sets();
    int acks_seen [WARPS];
    int first;
    int w;
    write_config({bench.high_part, 14'h0E5E}, 32'h3);

    // Take each entry in turn with a shaped store, in four warps at a time, one slice each
    for (int entry = 0; entry < ENTRIES; entry++) begin
      $display("[%0d] four-group stores in entry %0d of every slice", bench.cycle, entry);
      for (int round = 0; round < 10; round++) begin
        first = (4 * (10 * entry + round)) % WARPS;

        // Start from four free entries, so each store takes the next one
        @(posedge clk);
        for (int s = 0; s < SLICES; s++) begin
          while (bench.free_entries(first + s) < ENTRIES) @(posedge clk);
        end

        // Fill the other entries with one-lane stores outside the slice, which leave it empty row sets
        for (int s = 0; s < SLICES; s++) begin
          w = first + s;
          bench.hold_commits[w] = 1'b1;
          for (int e = 0; e < ENTRIES; e++) begin
            if (e == entry) bench.send(shaped_store(w, s, round / 2, round % 2));
            else bench.send(bench.single_word(w, 1'b1, 8 * ((s + 1) % SLICES) + e, 100 + e));
          end
        end
        for (int s = 0; s < SLICES; s++) begin
          wait_warp(first + s);
          if (!bench.warp_full(first + s)) bench.fail($sformatf("warp %0d not full after four stores", first + s));
        end

        // Probe every slot of every bank with all four entries pending
        for (int s = 0; s < SLICES; s++) begin
          w = first + s;
          acks_seen[w] = bench.ack_count[w];
          bench.pause_on_ack[w] = 1'b1;
          bench.send(shaped_probe(w, s, round % 2));
        end
        wait_acks(first, SLICES, acks_seen);
        for (int s = 0; s < SLICES; s++) begin
          w = first + s;
          if (bench.last_replay[w] != shaped_hits(round / 2)) begin
            bench.fail($sformatf("slice %0d entry %0d turn %0d: replay %08h, row sets need %08h", s, entry, round / 2,
                                 bench.last_replay[w], shaped_hits(round / 2)));
          end
        end

        // Return the entries and let the replays through
        for (int s = 0; s < SLICES; s++) begin
          bench.hold_commits[first + s] = 1'b0;
          bench.pause_warp[first + s] = 1'b0;
        end
        wait_idle();
        wait_commits();
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence

  initial begin
    longint start_c;
    longint start_h;
    if (!$value$plusargs("test=%s", bench.test_name)) bench.test_name = "workload";
    if (!$value$plusargs("seed=%d", bench.seed)) bench.seed = 1;
    if ($test$plusargs("keep_going")) bench.error_limit = 1000;
    bench.trace = $test$plusargs("trace");
    bench.rng_state = bench.rng_state ^ (longint'(bench.seed) * 64'hD1B5_4A32_D192_ED03);
    for (int i = 0; i < 8; i++) void'(bench.random_word());
    bench.high_part = 16'(bench.random_word());

    // Initialize the models
    for (int w = 0; w < WARPS; w++) begin
      bench.inflight[w] = null;
      bench.warp_busy[w] = 1'b0;
      bench.hold_commits[w] = 1'b0;
      bench.collide_entry[w] = -1;
      bench.collide_lead[w] = 0;
      bench.chain_next[w] = -1;
      bench.pause_warp[w] = 1'b0;
      bench.pause_on_ack[w] = 1'b0;
      bench.last_replay[w] = '0;
      bench.ack_count[w] = 0;
      bench.feed_warp[w] = 1'b1;
      bench.full_event[w] = EVENT_NONE;
      bench.full_event_cycle[w] = NEVER;
      for (int e = 0; e < ENTRIES; e++) begin
        bench.entry_pending[w][e] = 1'b0;
        bench.entry_owner[w][e] = -1;
        bench.entry_freed[w][e] = NEVER;
        bench.free_commit[w][e] = NEVER;
        bench.hold_entry[w][e] = 1'b0;
        for (int b = 0; b < BANKS; b++) bench.rowset_model[w][e][b] = '0;
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int a = 0; a < 64; a++) bench.flip_model[s][a] = '0;
    end
    for (int i = 0; i < 256; i++) bench.full_history[i] = '0;
    bench.cfg_allowed.push_back(make_config(WINDOW_RESET, ENABLE_RESET));
    bench.note_count();
    $display("test %s seed %0d", bench.test_name, bench.seed);

    // Both resets from time zero
    #0.1;
    bench.find_srams();
    start_c = bench.cycle;
    start_h = bench.hcycle;
    while (bench.cycle < CORE_RESET_CYCLES || bench.hcycle < FABRIC_RESET_CYCLES) @(posedge clk);
    #0.4;
    rst_n = 1'b1;
    bench.reset_rise_time = $realtime;
    while (!hresetn) @(posedge hclk);
    $display("[%0d] both resets released", bench.cycle);
    settle_config();

    case (bench.test_name)
      "workload": begin
        run_workload();
        run_line_rate();
      end
      "conflicts": run_conflicts();
      "hazards": run_hazards();
      "full_warp": run_full_warp();
      "ecc": run_ecc();
      "ahb": run_ahb();
      "reset_core": run_reset_core();
      "reset_fabric": run_reset_fabric();
      "reset_min": run_reset_min();
      "reset_copy": run_reset_copy();
      "ecc_bits": run_ecc_bits();
      "fifo": run_fifo();
      "carries": run_carries();
      "entries": run_entries();
      "credits": run_credits();
      "skid": run_skid();
      "row_sets": run_row_sets();
      default: bench.fail($sformatf("unknown test %s", bench.test_name));
    endcase

    // Drain
    bench.feed_budget = 0;
    bench.feed_mode = 0;
    for (int w = 0; w < WARPS; w++) begin
      bench.hold_commits[w] = 1'b0;
      bench.pause_warp[w] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) bench.hold_entry[w][e] = 1'b0;
    end
    wait_idle();
    wait_commits();
    clk_cycles(20);
    if (bench.ack_order.size() != 0) bench.fail($sformatf("%0d instructions never acknowledged", bench.ack_order.size()));
    $display("[%0d] %0d instructions accepted, %0d acknowledged, at most %0d in flight, %0d commits, %0d AHB transfers",
             bench.cycle, bench.accepted_total, bench.acknowledged_total, bench.most_in_flight, bench.commits_accepted, bench.ahb_transfers);
    if (bench.error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", bench.error_count);
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    bench.fail("watchdog: run did not finish in 100 us");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
