// Bench models and port checks

package lsu_bench_pkg;

  import lsu_ref_pkg::*;

  // One instruction as seen under one classification of its lanes
  class track_t;
    lsu_plan  plan;
    config_t  core;
    bit [3:0] hit_by [SLICES][LANES][SLICE_BANKS];
    bit       issued [SLICES][LANES][SLICE_BANKS];
    int       next_group [SLICES];
    bit       done [SLICES];
    longint   done_cycle [SLICES];
    int       lines_seen;
    longint   last_line_cycle;

    function new(lsu_plan plan, config_t core);
      this.plan = plan;
      this.core = core;
      lines_seen = 0;
      last_line_cycle = -1;
      for (int s = 0; s < SLICES; s++) begin
        next_group[s] = 0;
        done[s] = 1'b0;
        done_cycle[s] = -1;
        for (int g = 0; g < LANES; g++) begin
          for (int k = 0; k < SLICE_BANKS; k++) begin
            hit_by[s][g][k] = '0;
            issued[s][g][k] = 1'b0;
          end
        end
      end
    endfunction
  endclass

  // One accepted instruction between acceptance and acknowledge
  class flight_t;
    int         id;
    instr_t     in;
    longint     accepted;
    bit         store;
    bit         replay;
    bit         probe;
    track_t     tracks [$];
    bit         tag_known;
    logic [4:0] tag;
    bit         may_need_entry;
    bit         entry_known;
    int         entry;
    bit         entry_returned;
    bit [3:0]   entry_allowed;
    int         entry_lowest;
    bit [3:0]   snap_min;
    bit [3:0]   snap_max;
    bit         output_seen;
    longint     first_request;
    int         requests;
    bit         measured;
    bit [3:0]   done_write;
    int         writes_owed;
    bit         commit_scheduled;
    logic [31:0] replay_seen;

    function new(int id, instr_t in, longint accepted);
      this.id = id;
      this.in = in;
      this.accepted = accepted;
      store = is_store(in);
      replay = 1'b0;
      probe = 1'b0;
      tag_known = 1'b0;
      tag = '0;
      may_need_entry = 1'b0;
      entry_known = 1'b0;
      entry = -1;
      entry_returned = 1'b0;
      entry_allowed = '0;
      entry_lowest = ENTRIES;
      snap_min = '0;
      snap_max = '0;
      output_seen = 1'b0;
      first_request = -1;
      requests = 0;
      measured = 1'b0;
      done_write = '0;
      writes_owed = 0;
      commit_scheduled = 1'b0;
      replay_seen = '0;
    endfunction
  endclass

  // Clock periods and reset lengths
  localparam real CLK_HIGH_NS = 0.555;
  localparam real CLK_LOW_NS = 0.556;
  localparam real HCLK_HALF_NS = 1.25;
  localparam real HCLK_NS = 2.5;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int FABRIC_RESET_CYCLES = 12;
  localparam longint NEVER = -1000;

  // Full flag events
  localparam int EVENT_NONE = 0;
  localparam int EVENT_FULL = 1;
  localparam int EVENT_FREED = 2;

  // Scheduler, bank model and AHB-Lite records
  typedef struct packed {
    instr_t in;
    logic   replay;
    logic   probe;
  } job_t;

  typedef struct {
    longint due;
    int     flight;
    int     warp;
    int     bank;
    int     row;
  } bank_write_t;

  typedef struct {
    longint due;
    int     warp;
    int     entry;
    int     flight;
  } commit_t;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  typedef struct {
    logic [11:0] addr;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [1:0]  trans;
    logic        sel;
    logic        hready_low;
    int          id;
  } ahb_request_t;

  class job_queue;
    job_t items [$];

    // Queue operations go through methods, because Verilator copies an indexed queue that is changed in place
    function void push_back(job_t job);
      items.push_back(job);
    endfunction

    function void push_front(job_t job);
      items.push_front(job);
    endfunction

    function job_t pop_front();
      return items.pop_front();
    endfunction

    function void drop_replays();
      job_t kept [$];
      foreach (items[i]) begin
        if (!items[i].replay) kept.push_back(items[i]);
      end
      items = kept;
    endfunction
  endclass

  // Bench models, neighbours and checks
  class lsu_bench;

    // Unit outputs sampled at the clock edge
    logic rst_n;
    logic col_ready;
    logic cmt_ready;
    logic col_valid;
    logic cmt_valid;
    logic [5:0] cmt_warp;
    logic [1:0] cmt_entry;
    logic [31:0] bank_valid;
    logic [351:0] bank_row;
    logic [1023:0] bank_lanes;
    logic [3:0] bank_done;
    logic [3:0] bank_write;
    logic [23:0] bank_warp;
    logic [7:0] bank_entry;
    logic [19:0] bank_tag;
    logic lrq_valid;
    logic [40:0] lrq_addr;
    logic [31:0] lrq_lanes;
    logic [159:0] lrq_word;
    logic lrq_write;
    logic [5:0] lrq_warp;
    logic lrq_last;
    logic rpl_valid;
    logic [5:0] rpl_warp;
    logic [31:0] rpl_replay;
    logic [47:0] rpl_full;
    logic ahb_hreadyout;
    logic ahb_hresp;
    logic [31:0] ahb_hrdata;

    // Inputs to drive after the clock edge
    logic col_valid_next;
    logic [5:0] col_warp_next;
    logic [2:0] col_opcode_next;
    logic [47:0] col_base_next;
    logic [31:0] col_imm_next;
    logic [1023:0] col_offset_next;
    logic [31:0] col_mask_next;
    logic cmt_valid_next;
    logic [5:0] cmt_warp_next;
    logic [1:0] cmt_entry_next;
    logic ahb_hsel_next;
    logic [11:0] ahb_haddr_next;
    logic [1:0] ahb_htrans_next;
    logic ahb_hwrite_next;
    logic [2:0] ahb_hsize_next;
    logic [31:0] ahb_hwdata_next;
    logic ahb_hready_low_next;
    logic hresetn_next;

    // ---------------------------------------------------------------------------
    // Run control

    string           test_name = "workload";
    int              seed = 1;
    int              error_count = 0;
    int              error_limit = 1;
    bit              trace = 1'b0;
    longint          cycle = 0;
    longint          hcycle = 0;
    longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;
    longint          progress_cycle = 0;

    // Create the per-warp queues
    function new();
      for (int w = 0; w < WARPS; w++) work[w] = new();
    endfunction

    function void fail(string message);
      error_count++;
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
      if (error_count >= error_limit) begin
        $display("BENCH FAIL %s", message);
        $finish;
      end
    endfunction

    function int unsigned random_word();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state[47:16];
    endfunction

    function int random_range(int low, int high);
      return low + int'(random_word() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    // ---------------------------------------------------------------------------
    // Unit model state

    // Store entries
    bit          entry_pending [WARPS][ENTRIES];
    int          entry_owner [WARPS][ENTRIES];
    longint      entry_freed [WARPS][ENTRIES];
    longint      free_commit [WARPS][ENTRIES];
    logic [25:0] rowset_model [WARPS][ENTRIES][BANKS];

    // Full flag events
    int          full_event [WARPS];
    longint      full_event_cycle [WARPS];
    logic [47:0] full_history [256];
    longint      history_start = 0;

    // Core reset
    bit          core_in_reset = 1'b1;
    longint      reset_fall_cycle = 0;
    longint      reset_rise_cycle = NEVER;
    realtime     reset_fall_time = 0.0;
    realtime     reset_rise_time = -1.0;

    // Instructions between acceptance and acknowledge
    flight_t     inflight [WARPS];
    flight_t     ack_order [$];
    int          next_flight_id = 0;
    int          accepted_total = 0;
    int          acknowledged_total = 0;
    int          most_in_flight = 0;

    // Scheduler

    job_queue    work [WARPS];
    bit          warp_busy [WARPS];
    bit          offering = 1'b0;
    job_t        offer;
    bit          ignore_full = 1'b0;
    int          feed_mode = 0;
    int          feed_budget = 0;
    bit          feed_warp [WARPS];
    int          rotate = 0;

    // Bank model

    bank_write_t write_queue [$];
    bit          write_applied [longint];
    int          word_writer_flight [int];
    int          word_writer_warp [int];
    longint      last_store_word [int];
    flight_t     commit_wait [$];
    commit_t     commits_owed [$];
    bit          hold_commits [WARPS];
    bit          hold_entry [WARPS][ENTRIES];
    bit          cmt_offering = 1'b0;
    commit_t     cmt_offer;
    int          write_delay_max = 12;
    int          commit_delay_max = 10;
    longint      commits_accepted = 0;

    // Directed timing between warps, and between a store and a commit
    int          chain_next [WARPS];
    int          collide_entry [WARPS];
    int          collide_lead [WARPS];
    int          collide_next = -1;
    int          collide_wait = 0;
    int          collide_hold = 0;

    // Registers and the core copy
    logic [31:0] reg_window = WINDOW_RESET;
    logic [31:0] reg_enable = ENABLE_RESET;
    config_t     cfg_allowed [$];
    bit          collapse_pending = 1'b0;
    realtime     collapse_at = 0.0;
    realtime     config_event_time = 0.0;

    // Error counts
    int           count_single = 0;
    int           count_double = 0;
    bit           count_fuzzy = 1'b0;
    bit           seen_single [int];
    bit           seen_double [int];
    logic [255:0] flip_model [SLICES][64];
    string        sram_path [$];
    int           sram_slice [$];

    // Throughput figures
    bit          stretch_on = 1'b0;
    longint      stretch_first = -1;
    longint      stretch_last = -1;
    int          stretch_count = 0;
    longint      stretch_requests = 0;
    int          stretch_latency = 0;
    bit          ready_expected = 1'b0;
    bit          latency_watch = 1'b0;
    int          latency_watch_warp = -1;
    int          latency_watch_max = 0;
    int          latency_watch_count = 0;
    bit          latency_exact = 1'b0;
    logic [31:0] last_replay [WARPS];
    int          ack_count [WARPS];
    bit          pause_warp [WARPS];
    bit          pause_on_ack [WARPS];
    int          backstop_warp = -1;
    longint      backstop_cycle = -1;
    bit          backstop_released = 1'b0;

    // ---------------------------------------------------------------------------
    // Model queries

    function bit warp_full(int w);
      for (int e = 0; e < ENTRIES; e++) begin
        if (!entry_pending[w][e]) return 1'b0;
      end
      return 1'b1;
    endfunction

    function int free_entries(int w);
      int count;
      count = 0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (!entry_pending[w][e] && entry_freed[w][e] <= cycle - 4) count++;
      end
      return count;
    endfunction

    function bit store_unresolved(int w);
      flight_t f;
      f = inflight[w];
      return f != null && f.may_need_entry && !f.entry_known;
    endfunction

    function int word_key(int bank, int row);
      return bank * ROWS + row;
    endfunction

    function int warp_word_key(int warp, int bank, int row);
      return (warp * BANKS + bank) * ROWS + row;
    endfunction

    function bit entry_hits(int w, int e, int bank, logic [10:0] row);
      logic [31:0] code;
      logic [25:0] data;
      code_kind_e kind;
      code = secded_encode(rowset_model[w][e][bank]) ^ flip_model[bank / SLICE_BANKS][w][32 * (bank % SLICE_BANKS) +: 32];
      kind = secded_decode(code, data);
      return kind == CODE_DOUBLE || rowset_holds(data, row);
    endfunction

    function code_kind_e entry_code_kind(int w, int e, int bank);
      logic [31:0] code;
      logic [25:0] data;
      code = secded_encode(rowset_model[w][e][bank]) ^ flip_model[bank / SLICE_BANKS][w][32 * (bank % SLICE_BANKS) +: 32];
      return secded_decode(code, data);
    endfunction

    function void note_count();
      seen_single[count_single] = 1'b1;
      seen_double[count_double] = 1'b1;
    endfunction

    function config_t current_config();
      return make_config(reg_window, reg_enable);
    endfunction

    // An instruction still in the input buffer is classified with the copy in use when it leaves
    function void allow_config(config_t value);
      foreach (ack_order[i]) begin
        if (!ack_order[i].output_seen) add_track(ack_order[i], value);
      end
      foreach (cfg_allowed[i]) begin
        if (cfg_allowed[i] == value) return;
      end
      cfg_allowed.push_back(value);
    endfunction

    // ---------------------------------------------------------------------------
    // Acceptance

    // Add the outcome of one core copy of WINDOW and ENABLE to an instruction
    function void add_track(flight_t f, config_t core);
      track_t t;
      lsu_plan plan;
      int w;
      w = f.in.warp;
      plan = plan_instruction(f.in, core);
      foreach (f.tracks[j]) begin
        if (f.tracks[j].plan.shared_lanes == plan.shared_lanes) return;
      end
      t = new(plan, core);
      f.tracks.push_back(t);
      if (plan.needs_entry) f.may_need_entry = 1'b1;
      if (!f.store) begin
        for (int s = 0; s < SLICES; s++) begin
          for (int g = 0; g < plan.groups[s]; g++) begin
            for (int k = 0; k < SLICE_BANKS; k++) begin
              if (plan.group_lanes[s][g][k] != 0) begin
                for (int e = 0; e < ENTRIES; e++) begin
                  if (f.snap_max[e] && entry_hits(w, e, 8 * s + k, plan.group_row[s][g][k])) t.hit_by[s][g][k][e] = 1'b1;
                end
              end
            end
          end
        end
      end
    endfunction

    function void accept_instruction(job_t job);
      flight_t f;
      track_t t;
      lsu_plan plan;
      bit duplicate;
      int w;
      int single_low;
      int single_high;
      int double_low;
      int double_high;
      bit count_low;
      bit count_high;
      bit slice_has_lanes [SLICES];
      code_kind_e kind;

      w = job.in.warp;
      if (trace) $display("accept cycle %0d warp %0d %s", cycle, w, describe(job.in));
      if (w >= WARPS) begin
        fail($sformatf("bench sent warp %0d", w));
        return;
      end
      if (inflight[w] != null) fail($sformatf("bench sent a second instruction of warp %0d", w));
      f = new(next_flight_id, job.in, cycle);
      next_flight_id++;
      accepted_total++;
      progress_cycle = cycle;
      f.replay = job.replay;
      f.probe = job.probe;

      // Apply a settled configuration
      if (collapse_pending && $realtime >= collapse_at) begin
        collapse_pending = 1'b0;
        cfg_allowed.delete();
        cfg_allowed.push_back(current_config());
        if (trace) $display("collapse cycle %0d to %h", cycle, current_config());
      end

      // Take the snapshot bounds of a load
      if (!f.store) begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (entry_pending[w][e]) begin
            f.snap_min[e] = 1'b1;
            f.snap_max[e] = 1'b1;
          end else if (entry_freed[w][e] >= cycle - 3) begin
            f.snap_max[e] = 1'b1;
          end
        end
      end

      // Plan each classification the core may use
      foreach (cfg_allowed[i]) add_track(f, cfg_allowed[i]);

      // Allowed store entries
      if (f.store) begin
        f.entry_lowest = ENTRIES;
        for (int e = ENTRIES - 1; e >= 0; e--) begin
          if (!entry_pending[w][e] && entry_freed[w][e] <= cycle - 4) f.entry_lowest = e;
        end
        for (int e = 0; e < ENTRIES; e++) begin
          if (e == f.entry_lowest) f.entry_allowed[e] = 1'b1;
          if (!entry_pending[w][e] && entry_freed[w][e] > cycle - 4 && e < f.entry_lowest) f.entry_allowed[e] = 1'b1;
        end
      end

      // Error counts of the snapshot read
      if (!f.store) begin
        for (int s = 0; s < SLICES; s++) begin
          slice_has_lanes[s] = 1'b0;
          for (int lane = 0; lane < LANES; lane++) begin
            if (f.tracks[0].plan.shared_lanes[lane] && f.tracks[0].plan.address[lane][6:5] == s[1:0]) slice_has_lanes[s] = 1'b1;
          end
        end
        single_low = 0;
        single_high = 0;
        double_low = 0;
        double_high = 0;
        for (int e = 0; e < ENTRIES; e++) begin
          if (f.snap_max[e]) begin
            for (int b = 0; b < BANKS; b++) begin
              kind = entry_code_kind(w, e, b);
              if (kind == CODE_SINGLE) begin
                single_high++;
                if (f.snap_min[e] && slice_has_lanes[b / SLICE_BANKS]) single_low++;
              end
              if (kind == CODE_DOUBLE) begin
                double_high++;
                if (f.snap_min[e] && slice_has_lanes[b / SLICE_BANKS]) double_low++;
              end
            end
          end
        end
        count_low = 1'b1;
        count_high = 1'b0;
        foreach (cfg_allowed[i]) begin
          count_low &= cfg_allowed[i].enable[1];
          count_high |= cfg_allowed[i].enable[1];
        end
        if (!count_low) begin
          single_low = 0;
          double_low = 0;
        end
        if (!count_high) begin
          single_high = 0;
          double_high = 0;
        end
        if (single_low != single_high || double_low != double_high || f.tracks.size() > 1 && single_high + double_high > 0) begin
          count_fuzzy = 1'b1;
        end
        count_single = count_add(count_single, single_high);
        count_double = count_add(count_double, double_high);
        if (single_high + double_high > 0) note_count();
      end

      // Measurement windows
      if (stretch_on) begin
        f.measured = 1'b1;
        if (stretch_first < 0) stretch_first = cycle;
        stretch_last = cycle;
        stretch_count++;
      end

      if (ignore_full && w == backstop_warp && f.may_need_entry && warp_full(w)) backstop_cycle = cycle;

      // Let a paused warp offer its next instruction in the following cycle
      if (chain_next[w] >= 0) begin
        pause_warp[chain_next[w]] = 1'b0;
        chain_next[w] = -1;
      end

      inflight[w] = f;
      ack_order.push_back(f);
      if (ack_order.size() > most_in_flight) most_in_flight = ack_order.size();
      if (ack_order.size() > TAGS) fail($sformatf("%0d instructions between acceptance and acknowledge", ack_order.size()));
    endfunction

    // ---------------------------------------------------------------------------
    // Commits

    function void accept_commit(int w, int e);
      flight_t f;
      bit was_full;
      commits_accepted++;
      if (trace) $display("commit cycle %0d warp %0d entry %0d", cycle, w, e);
      if (w >= WARPS) return;

      // Keep a commit of a free entry for the store that may take that entry
      if (!entry_pending[w][e]) begin
        free_commit[w][e] = cycle;
        return;
      end
      if (w == backstop_warp) backstop_released = 1'b1;
      was_full = warp_full(w);
      entry_pending[w][e] = 1'b0;
      entry_freed[w][e] = cycle;
      entry_owner[w][e] = -1;
      if (was_full) begin
        full_event[w] = EVENT_FREED;
        full_event_cycle[w] = cycle;
      end
      f = inflight[w];
      if (f != null) begin
        if (!f.store && !f.output_seen) f.snap_min[e] = 1'b0;
        if (f.store && !f.entry_known && e < f.entry_lowest) f.entry_allowed[e] = 1'b1;
      end
    endfunction

    // ---------------------------------------------------------------------------
    // Entry of a store, seen on the bank port

    // First cycle from a given one in which rpl_full of a warp was seen high
    function longint first_full(int w, longint start, longint limit);
      for (longint c = start; c < limit; c++) begin
        if (full_history[c % 256][w]) return c;
      end
      return limit;
    endfunction

    function void resolve_entry(flight_t f, int e);
      int w;
      longint taken;
      longint due;
      longint last;
      longint met;
      bit returned;
      bit full;
      bit ended;
      longint ended_cycle;
      w = f.in.warp;
      if (!f.entry_allowed[e]) begin
        fail($sformatf("%s took entry %0d, allowed %04b (lowest free entry)", describe(f.in), e, f.entry_allowed));
      end
      if (entry_pending[w][e]) begin
        fail($sformatf("%s took entry %0d, which is pending", describe(f.in), e));
      end
      f.entry_known = 1'b1;
      f.entry = e;
      taken = f.accepted;
      if (entry_freed[w][e] + 4 > taken) taken = entry_freed[w][e] + 4;

      // A commit of the entry returns it when accepted no earlier than the cycle before the
      // store left the input buffer. That was between the cycle after its acceptance and six
      // cycles before this output, so a commit in between cannot be judged.
      met = free_commit[w][e];
      returned = 1'b0;
      if (met >= f.accepted) begin
        if (met >= cycle - 7) begin
          returned = 1'b1;
        end else begin
          fail($sformatf("commit of free entry %0d of warp %0d in cycle %0d may have met %s, which left the input buffer between cycles %0d and %0d",
                         e, w, met, describe(f.in), f.accepted + 1, cycle - 6));
        end
      end

      entry_pending[w][e] = 1'b1;
      entry_owner[w][e] = f.id;

      // Find whether the store took the last entry, and the first commit after that
      // The store's entry is learnt only here, so a commit of another entry since the acceptance
      // freed a full warp unseen. Count that entry as pending when the store took its own, and
      // let the first such commit end the full period.
      full = 1'b1;
      ended = returned;
      ended_cycle = met;
      for (int other = 0; other < ENTRIES; other++) begin
        if (other != e && !entry_pending[w][other]) begin
          if (entry_freed[w][other] < f.accepted) begin
            full = 1'b0;
          end else if (!ended || entry_freed[w][other] < ended_cycle) begin
            ended = 1'b1;
            ended_cycle = entry_freed[w][other];
          end
        end
      end

      if (full) begin
        full_event[w] = EVENT_FULL;
        full_event_cycle[w] = taken;

        // Check the full flag since it had to rise
        // The flag may also wait three cycles after the store leaves the input
        // buffer, which is at least five cycles before its first bank output.
        // A commit that ended the full period holds the flag only until that commit.
        due = taken + 5;
        if (cycle - 2 > due) due = cycle - 2;
        last = ended && ended_cycle + 1 < cycle ? ended_cycle + 1 : cycle;
        for (longint c = due; c < last; c++) begin
          if (c >= history_start && c > cycle - 250 && !full_history[c % 256][w]) begin
            fail($sformatf("rpl_full[%0d] still low in cycle %0d after the acceptance in cycle %0d of %s, which took the last entry (first bank request in cycle %0d, flag high from cycle %0d)",
                           w, c - taken, taken, describe(f.in), cycle - taken, first_full(w, c, cycle) - taken));
            break;
          end
        end

        // Check the fall after the commit that ended the full period
        if (ended) begin
          full_event[w] = EVENT_FREED;
          full_event_cycle[w] = ended_cycle;
          for (longint c = ended_cycle + 6; c < cycle; c++) begin
            if (c >= history_start && c > cycle - 250 && full_history[c % 256][w]) begin
              fail($sformatf("rpl_full[%0d] still high in cycle %0d after the commit in cycle %0d, which freed an entry while %s held the last one",
                             w, c - ended_cycle, ended_cycle, describe(f.in)));
              break;
            end
          end
        end
      end

      // Free a returned entry as the commit did, and owe no commit for it
      if (returned) begin
        if (trace) $display("entry %0d of %s returned by the commit in cycle %0d", e, describe(f.in), met);
        entry_pending[w][e] = 1'b0;
        entry_owner[w][e] = -1;
        entry_freed[w][e] = met;
        f.entry_returned = 1'b1;
        f.commit_scheduled = 1'b1;
      end
    endfunction

    // ---------------------------------------------------------------------------
    // Bank port

    function bit slice_empty(lsu_plan plan, int s);
      for (int k = 0; k < SLICE_BANKS; k++) begin
        if (plan.group_lanes[s][0][k] != 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    function string match_slice(flight_t f, track_t t, int s, logic [7:0] valid, logic [87:0] rows,
                                          logic [255:0] lanes, logic done, logic write);
      int group;
      int lowest;
      logic [31:0] request;
      group = -1;
      if (t.done[s]) return $sformatf("slice %0d sent more after bank_done", s);
      if (write != t.plan.needs_entry) return $sformatf("slice %0d bank_write %0b, expected %0b", s, write, t.plan.needs_entry);
      for (int k = 0; k < SLICE_BANKS; k++) begin
        if (valid[k]) begin
          request = lanes[32 * k +: 32];
          lowest = -1;
          for (int lane = LANES - 1; lane >= 0; lane--) begin
            if (request[lane]) lowest = lane;
          end
          if (lowest < 0) return $sformatf("bank %0d request names no lane", 8 * s + k);
          if (t.plan.lane_group[lowest] < 0) return $sformatf("bank %0d request names lane %0d, which is not shared", 8 * s + k, lowest);
          if (group < 0) group = t.plan.lane_group[lowest];
          if (t.plan.lane_group[lowest] != group) return $sformatf("slice %0d sent groups %0d and %0d in one cycle", s, group, t.plan.lane_group[lowest]);
          if (request != t.plan.group_lanes[s][group][k] || rows[11 * k +: 11] != t.plan.group_row[s][group][k]) begin
            return $sformatf("bank %0d request row %0d lanes %08h, expected group %0d row %0d lanes %08h", 8 * s + k,
                             rows[11 * k +: 11], request, group, t.plan.group_row[s][group][k], t.plan.group_lanes[s][group][k]);
          end
          if (t.issued[s][group][k]) return $sformatf("bank %0d request of group %0d sent twice", 8 * s + k, group);
          if (!t.plan.store && (t.hit_by[s][group][k] & f.snap_min) != 0) begin
            return $sformatf("bank %0d row %0d request sent, but entries %04b of the snapshot hold the row", 8 * s + k,
                             t.plan.group_row[s][group][k], t.hit_by[s][group][k] & f.snap_min);
          end
        end
      end

      if (group >= 0) begin
        if (group < t.next_group[s]) return $sformatf("slice %0d sent group %0d after group %0d", s, group, t.next_group[s] - 1);
        if (t.plan.store) begin
          if (group != t.next_group[s]) return $sformatf("store skipped group %0d of slice %0d", t.next_group[s], s);
          for (int k = 0; k < SLICE_BANKS; k++) begin
            if (t.plan.group_lanes[s][group][k] != 0 && !valid[k]) return $sformatf("store group %0d lacks bank %0d", group, 8 * s + k);
          end
        end
        for (int k = 0; k < SLICE_BANKS; k++) begin
          if (valid[k]) t.issued[s][group][k] = 1'b1;
        end
        t.next_group[s] = group + 1;
        if (group == t.plan.groups[s] - 1 && !done) return $sformatf("slice %0d sent its final group %0d without bank_done", s, group);
        if (group != t.plan.groups[s] - 1 && done) return $sformatf("slice %0d raised bank_done on group %0d of %0d", s, group, t.plan.groups[s]);
      end

      if (done) begin
        if (t.plan.store && t.next_group[s] != t.plan.groups[s]) begin
          if (!(t.plan.groups[s] == 1 && t.next_group[s] == 0 && slice_empty(t.plan, s))) begin
            return $sformatf("store bank_done in slice %0d after %0d of %0d groups", s, t.next_group[s], t.plan.groups[s]);
          end
        end
        t.done[s] = 1'b1;
        t.done_cycle[s] = cycle;
      end
      return "";
    endfunction

    function void observe_slice(int s);
      logic [7:0]   valid;
      logic [87:0]  rows;
      logic [255:0] lanes;
      logic         done;
      logic         write;
      logic [5:0]   warp;
      logic [1:0]   entry;
      logic [4:0]   tag;
      flight_t      f;
      track_t       kept [$];
      string        message;
      string        reason;
      int           key;
      int           row;

      valid = bank_valid[8 * s +: 8];
      rows = bank_row[88 * s +: 88];
      lanes = bank_lanes[256 * s +: 256];
      done = bank_done[s];
      write = bank_write[s];
      warp = bank_warp[6 * s +: 6];
      entry = bank_entry[2 * s +: 2];
      tag = bank_tag[5 * s +: 5];

      // Check idle banks and an idle slice
      for (int k = 0; k < SLICE_BANKS; k++) begin
        if (!valid[k] && (rows[11 * k +: 11] != 0 || lanes[32 * k +: 32] != 0)) begin
          fail($sformatf("bank %0d row or lanes not zero without bank_valid", 8 * s + k));
        end
      end
      if (valid == 0 && !done) begin
        if (write || warp != 0 || entry != 0 || tag != 0) fail($sformatf("slice %0d per-slice fields not zero while idle", s));
        return;
      end
      if (!write && entry != 0) fail($sformatf("slice %0d bank_entry %0d without bank_write", s, entry));

      // Find the instruction of the warp
      if (warp >= WARPS || inflight[warp] == null) begin
        fail($sformatf("slice %0d sends for warp %0d, which has no instruction in flight", s, warp));
        return;
      end
      f = inflight[warp];

      // Check the tag
      if (!f.tag_known) begin
        foreach (ack_order[i]) begin
          if (ack_order[i] != f && ack_order[i].tag_known && ack_order[i].tag == tag) begin
            fail($sformatf("tag %0d of %s also belongs to warp %0d", tag, describe(f.in), ack_order[i].in.warp));
          end
        end
        f.tag_known = 1'b1;
        f.tag = tag;
      end else if (f.tag != tag) begin
        fail($sformatf("slice %0d tag %0d for %s, earlier %0d", s, tag, describe(f.in), f.tag));
      end

      // Check the store entry
      if (write) begin
        if (!f.may_need_entry) begin
          fail($sformatf("bank_write on slice %0d for %s, which holds no entry", s, describe(f.in)));
          return;
        end
        if (!f.entry_known) resolve_entry(f, entry);
        else if (f.entry != entry) fail($sformatf("slice %0d entry %0d for %s, which holds entry %0d", s, entry, describe(f.in), f.entry));
        if (done) begin
          if (!f.entry_returned && (!entry_pending[warp][entry] || entry_owner[warp][entry] != f.id)) begin
            fail($sformatf("bank_done with bank_write on slice %0d names entry %0d of warp %0d, which is not this store's", s, entry, warp));
          end
          f.done_write[s] = 1'b1;
        end
      end

      // Serve the requests in the bank model
      for (int k = 0; k < SLICE_BANKS; k++) begin
        if (valid[k]) begin
          row = rows[11 * k +: 11];
          f.requests++;
          if (f.measured) stretch_requests++;
          if (f.store) begin
            write_queue.push_back('{cycle + random_range(0, write_delay_max), f.id, int'(warp), 8 * s + k, row});
            f.writes_owed++;
          end else begin
            key = warp_word_key(warp, 8 * s + k, row);
            if (last_store_word.exists(key) && !write_applied.exists(last_store_word[key])) begin
              fail($sformatf("warp %0d load of bank %0d row %0d reads before the warp's earlier store is written", warp, 8 * s + k, row));
            end
            key = word_key(8 * s + k, row);
            if (word_writer_warp.exists(key) && word_writer_warp[key] == warp && word_writer_flight[key] > f.id) begin
              fail($sformatf("warp %0d load of bank %0d row %0d reads a younger store of its warp", warp, 8 * s + k, row));
            end
          end
        end
      end

      // Match the requests under each classification
      foreach (f.tracks[i]) begin
        message = match_slice(f, f.tracks[i], s, valid, rows, lanes, done, write);
        if (message == "") kept.push_back(f.tracks[i]);
        else reason = message;
      end
      if (kept.size() == 0) begin
        fail($sformatf("%s: %s", describe(f.in), reason));
        return;
      end
      f.tracks = kept;
      f.output_seen = 1'b1;

      // Record the first request
      if (valid != 0 && f.first_request < 0) begin
        f.first_request = cycle;
        if (f.measured && cycle - f.accepted > stretch_latency) stretch_latency = int'(cycle - f.accepted);
        if (latency_watch && warp != latency_watch_warp && !f.replay) begin
          latency_watch_count++;
          if (cycle - f.accepted > latency_watch_max) latency_watch_max = int'(cycle - f.accepted);
          if (cycle - f.accepted > 8) fail($sformatf("%s first bank request in cycle %0d, above the bound of 8", describe(f.in), cycle - f.accepted));
        end
        if (latency_exact && cycle - f.accepted != 7) begin
          fail($sformatf("%s first bank request in cycle %0d, expected cycle 7", describe(f.in), cycle - f.accepted));
        end
      end
    endfunction

    // ---------------------------------------------------------------------------
    // Line requests

    function string match_line(track_t t, flight_t f);
      int index;
      index = t.lines_seen;
      if (index >= t.plan.lines) return "line request beyond the instruction's lines";
      if (lrq_addr != t.plan.line_address[index] || lrq_lanes != t.plan.line_lanes[index] || lrq_word != t.plan.line_words[index]) begin
        return $sformatf("line request %0d: line %h lanes %08h, expected line %h lanes %08h (or words differ)", index,
                         lrq_addr, lrq_lanes, t.plan.line_address[index], t.plan.line_lanes[index]);
      end
      if (lrq_write != f.store) return $sformatf("lrq_write %0b", lrq_write);
      if (lrq_last != (index == t.plan.lines - 1)) return $sformatf("lrq_last %0b on line %0d of %0d", lrq_last, index, t.plan.lines);
      t.lines_seen++;
      t.last_line_cycle = cycle;
      return "";
    endfunction

    function void observe_line();
      flight_t f;
      track_t kept [$];
      string message;
      string reason;
      if (!lrq_valid) begin
        if (lrq_addr != 0 || lrq_lanes != 0 || lrq_word != 0 || lrq_write || lrq_warp != 0 || lrq_last) begin
          fail("lrq_ fields not zero without lrq_valid");
        end
        return;
      end
      if (lrq_warp >= WARPS || inflight[lrq_warp] == null) begin
        fail($sformatf("line request for warp %0d, which has no instruction in flight", lrq_warp));
        return;
      end
      f = inflight[lrq_warp];

      // Older instructions must have sent all their lines
      foreach (ack_order[i]) begin
        if (ack_order[i] == f) break;
        kept.delete();
        foreach (ack_order[i].tracks[j]) begin
          if (ack_order[i].tracks[j].lines_seen == ack_order[i].tracks[j].plan.lines) kept.push_back(ack_order[i].tracks[j]);
        end
        if (kept.size() == 0) begin
          fail($sformatf("line request of %s before the lines of older %s", describe(f.in), describe(ack_order[i].in)));
          return;
        end
        ack_order[i].tracks = kept;
      end

      kept.delete();
      foreach (f.tracks[i]) begin
        message = match_line(f.tracks[i], f);
        if (message == "") kept.push_back(f.tracks[i]);
        else reason = message;
      end
      if (kept.size() == 0) begin
        fail($sformatf("%s: %s", describe(f.in), reason));
        return;
      end
      f.tracks = kept;
      f.output_seen = 1'b1;
    endfunction

    // ---------------------------------------------------------------------------
    // Acknowledge

    function string match_ack(flight_t f, track_t t, logic [31:0] replay);
      bit [3:0] excluded;
      bit [3:0] snapshot;
      logic [31:0] expected;
      excluded = '0;
      expected = '0;
      for (int s = 0; s < SLICES; s++) begin
        if (!t.done[s]) return $sformatf("acknowledge before bank_done of slice %0d", s);
        if (t.done_cycle[s] >= cycle) return $sformatf("acknowledge in the cycle of bank_done of slice %0d", s);
      end
      if (t.lines_seen != t.plan.lines) return $sformatf("acknowledge after %0d of %0d line requests", t.lines_seen, t.plan.lines);
      if (t.plan.lines > 0 && t.last_line_cycle >= cycle) return "acknowledge in the cycle of the last line request";

      // Find the snapshot that explains the suppressed requests
      for (int s = 0; s < SLICES; s++) begin
        for (int g = 0; g < t.plan.groups[s]; g++) begin
          for (int k = 0; k < SLICE_BANKS; k++) begin
            if (t.plan.group_lanes[s][g][k] != 0 && t.issued[s][g][k]) excluded |= t.hit_by[s][g][k];
          end
        end
      end
      snapshot = f.snap_max & ~excluded;
      for (int s = 0; s < SLICES; s++) begin
        for (int g = 0; g < t.plan.groups[s]; g++) begin
          for (int k = 0; k < SLICE_BANKS; k++) begin
            if (t.plan.group_lanes[s][g][k] != 0 && !t.issued[s][g][k]) begin
              if (t.plan.store) return $sformatf("store request to bank %0d group %0d never sent", 8 * s + k, g);
              if ((t.hit_by[s][g][k] & snapshot) == 0) begin
                return $sformatf("bank %0d row %0d request (lanes %08h) never sent, and no snapshot entry holds its row (snapshot %04b to %04b)",
                                 8 * s + k, t.plan.group_row[s][g][k], t.plan.group_lanes[s][g][k], f.snap_min, f.snap_max);
              end
              expected |= t.plan.group_lanes[s][g][k];
            end
          end
        end
      end
      if (replay != expected) return $sformatf("rpl_replay %08h, expected %08h", replay, expected);
      return "";
    endfunction

    function void retire(flight_t f, track_t t, logic [31:0] replay);
      int w;
      job_t job;
      w = f.in.warp;
      inflight[w] = null;
      warp_busy[w] = 1'b0;
      acknowledged_total++;
      progress_cycle = cycle;
      f.replay_seen = replay;
      if (trace) $display("ack cycle %0d %s snapshot %04b..%04b replay %08h entry %0d", cycle, describe(f.in), f.snap_min, f.snap_max, replay, f.entry);
      last_replay[w] = replay;
      ack_count[w]++;
      if (pause_on_ack[w]) begin
        pause_on_ack[w] = 1'b0;
        pause_warp[w] = 1'b1;
      end

      // Record what a store leaves behind
      if (f.store && t.plan.needs_entry) begin
        for (int b = 0; b < BANKS; b++) rowset_model[w][f.entry][b] = t.plan.rowset[b];
      end
      if (f.store) begin
        for (int s = 0; s < SLICES; s++) begin
          for (int g = 0; g < t.plan.groups[s]; g++) begin
            for (int k = 0; k < SLICE_BANKS; k++) begin
              if (t.plan.group_lanes[s][g][k] != 0) begin
                last_store_word[warp_word_key(w, 8 * s + k, t.plan.group_row[s][g][k])] = longint'(f.id) * BANKS + 8 * s + k;
              end
            end
          end
        end
      end

      // Send the replayed lanes first
      if (replay != 0) begin
        job.in = f.in;
        job.in.mask = replay;
        job.replay = 1'b1;
        job.probe = f.probe;
        work[w].push_front(job);
      end
    endfunction

    function void observe_ack();
      flight_t f;
      track_t kept [$];
      string message;
      string reason;
      if (!rpl_valid) begin
        if (rpl_warp != 0 || rpl_replay != 0) fail("rpl_warp or rpl_replay not zero without rpl_valid");
        return;
      end
      if (ack_order.size() == 0) begin
        fail($sformatf("acknowledge of warp %0d with no instruction in flight", rpl_warp));
        return;
      end
      f = ack_order.pop_front();
      if (rpl_warp != f.in.warp) begin
        fail($sformatf("acknowledge of warp %0d, expected %s accepted in cycle %0d", rpl_warp, describe(f.in), f.accepted));
        return;
      end
      foreach (f.tracks[i]) begin
        message = match_ack(f, f.tracks[i], rpl_replay);
        if (message == "") kept.push_back(f.tracks[i]);
        else reason = message;
      end
      if (kept.size() == 0) begin
        fail($sformatf("%s: %s", describe(f.in), reason));
        return;
      end
      retire(f, kept[0], rpl_replay);
    endfunction

    // ---------------------------------------------------------------------------
    // Full flags and ready outputs

    function void check_full();
      for (int w = 0; w < WARPS; w++) begin
        if (!store_unresolved(w)) begin
          case (full_event[w])
            EVENT_FULL: begin
              if (cycle >= full_event_cycle[w] + 5 && !rpl_full[w]) begin
                fail($sformatf("rpl_full[%0d] low in cycle %0d after the store that took the last entry", w, cycle - full_event_cycle[w]));
              end
            end
            EVENT_FREED: begin
              if (cycle >= full_event_cycle[w] + 6 && rpl_full[w]) begin
                fail($sformatf("rpl_full[%0d] high in cycle %0d after the commit that freed an entry", w, cycle - full_event_cycle[w]));
              end
            end
            default: begin
              if (rpl_full[w]) fail($sformatf("rpl_full[%0d] high while the warp has a free entry", w));
            end
          endcase
        end
      end
    endfunction

    // ---------------------------------------------------------------------------
    // Bank model

    function void apply_write(bank_write_t item);
      longint id;
      int key;
      id = longint'(item.flight) * BANKS + item.bank;
      write_applied[id] = 1'b1;
      key = word_key(item.bank, item.row);
      word_writer_flight[key] = item.flight;
      word_writer_warp[key] = item.warp;
      foreach (commit_wait[i]) begin
        if (commit_wait[i].id == item.flight) commit_wait[i].writes_owed--;
      end
    endfunction

    function void bank_writes_step(bit all);
      bank_write_t kept [$];
      foreach (write_queue[i]) begin
        if (all || write_queue[i].due <= cycle) apply_write(write_queue[i]);
        else kept.push_back(write_queue[i]);
      end
      write_queue = kept;
    endfunction

    // Owe a commit once every write is done and every slice has shown bank_done with bank_write
    function void bank_commit_step();
      flight_t kept [$];
      flight_t f;
      for (int w = 0; w < WARPS; w++) begin
        f = inflight[w];
        if (f != null && f.entry_known && !f.commit_scheduled) begin
          f.commit_scheduled = 1'b1;
          commit_wait.push_back(f);
        end
      end
      foreach (commit_wait[i]) begin
        f = commit_wait[i];
        if (f.done_write == 4'hF && f.writes_owed == 0) begin
          commits_owed.push_back('{cycle + random_range(1, commit_delay_max), int'(f.in.warp), f.entry, f.id});
        end else begin
          kept.push_back(f);
        end
      end
      commit_wait = kept;
    endfunction

    function void drive_commit();
      commit_t kept [$];
      bit chosen;
      if (cmt_offering) begin
        cmt_valid_next = 1'b1;
        return;
      end
      chosen = 1'b0;
      foreach (commits_owed[i]) begin
        if (!chosen && commits_owed[i].due <= cycle && (commits_owed[i].flight < 0 || !hold_commits[commits_owed[i].warp]
            && !hold_entry[commits_owed[i].warp][commits_owed[i].entry])) begin
          cmt_offer = commits_owed[i];
          chosen = 1'b1;
        end else begin
          kept.push_back(commits_owed[i]);
        end
      end
      commits_owed = kept;
      cmt_offering = chosen;
      cmt_valid_next = chosen;
      if (chosen) begin
        cmt_warp_next = cmt_offer.warp[5:0];
        cmt_entry_next = cmt_offer.entry[1:0];
      end else begin
        cmt_warp_next = 6'(random_word());
        cmt_entry_next = 2'(random_word());
      end
    endfunction

    // ---------------------------------------------------------------------------
    // Scheduler

    function bit needs_free_entry(instr_t in);
      return is_store(in) && (space_of(in) == SPACE_SHARED || space_of(in) == SPACE_GENERIC);
    endfunction

    function void drive_scheduler();
      int w;
      int lead;
      bit chosen;
      bit holding;
      if (offering) return;
      chosen = 1'b0;
      holding = 1'b0;
      if (collide_hold > 0) begin
        collide_hold--;
        holding = 1'b1;
      end else if (collide_next >= 0 && collide_wait > 0) begin
        collide_wait--;
        holding = 1'b1;
      end else if (collide_next >= 0) begin
        w = collide_next;
        collide_next = -1;
        if (!warp_busy[w] && !pause_warp[w] && work[w].items.size() > 0) begin
          offer = work[w].pop_front();
          chosen = 1'b1;
        end
      end
      for (int i = 0; i < WARPS && !chosen && !holding; i++) begin
        w = (rotate + i) % WARPS;
        if (!warp_busy[w] && !pause_warp[w] && work[w].items.size() > 0) begin
          if (!(needs_free_entry(work[w].items[0].in) && rpl_full[w] && !ignore_full)) begin
            offer = work[w].pop_front();
            chosen = 1'b1;
          end
        end
      end
      rotate = random_range(0, WARPS - 1);

      // Offer a commit of a free entry at a set lead over the store that will take it.
      // A negative lead sends the commit after the store, and the scheduler waits
      // meanwhile so that no other such commit takes the port first.
      if (chosen && !offer.replay && is_store(offer.in) && collide_entry[offer.in.warp] >= 0) begin
        lead = collide_lead[offer.in.warp];
        commits_owed.push_front('{lead < 0 ? cycle - lead : cycle, int'(offer.in.warp), collide_entry[offer.in.warp], -1});
        collide_entry[offer.in.warp] = -1;
        if (lead < 0) collide_hold = -lead;
        collide_wait = lead;
        if (collide_wait > 0) begin
          collide_next = offer.in.warp;
          collide_wait--;
          work[offer.in.warp].push_front(offer);
          chosen = 1'b0;
        end
      end
      if (chosen) begin
        offering = 1'b1;
        warp_busy[offer.in.warp] = 1'b1;
        col_valid_next = 1'b1;
        col_warp_next = offer.in.warp;
        col_opcode_next = offer.in.opcode;
        col_base_next = offer.in.base;
        col_imm_next = offer.in.imm;
        col_offset_next = offer.in.offset;
        col_mask_next = offer.in.mask;
      end else begin
        col_valid_next = 1'b0;
        col_warp_next = 6'(random_range(0, 63));
        col_opcode_next = 3'(random_range(0, 7));
        col_base_next = {16'(random_word()), random_word()};
        col_imm_next = random_word();
        col_mask_next = random_word();
      end
    endfunction

    // ---------------------------------------------------------------------------
    // Core reset in the models

    function void core_reset_model();
      job_t kept [$];
      if (offering) begin
        if (!offer.replay) work[offer.in.warp].push_front(offer);
        offering = 1'b0;
      end
      for (int w = 0; w < WARPS; w++) begin
        inflight[w] = null;
        warp_busy[w] = 1'b0;
        kept.delete();
        work[w].drop_replays();
        full_event[w] = EVENT_NONE;
        full_event_cycle[w] = NEVER;
        for (int e = 0; e < ENTRIES; e++) begin
          entry_pending[w][e] = 1'b0;
          entry_owner[w][e] = -1;
          entry_freed[w][e] = NEVER;
          free_commit[w][e] = NEVER;
        end
      end
      ack_order.delete();
      bank_writes_step(1'b1);
      commit_wait.delete();
      commits_owed.delete();
      cmt_offering = 1'b0;
      count_single = 0;
      count_double = 0;
      note_count();
    endfunction

    // ---------------------------------------------------------------------------
    // Workload generator

    logic [15:0] high_part = 16'h1234;

    function logic [47:0] shared_address(int bank, int row);
      return {high_part, 14'(random_word()), 11'(row), 5'(bank), 2'(random_word())};
    endfunction

    function logic [47:0] window_address(logic [29:0] window, int bank, int row);
      return {window, 11'(row), 5'(bank), 2'(random_word())};
    endfunction

    // Pick base, immediate and offsets that reach the given lane addresses
    function instr_t build(int warp, bit store, logic [1:0] space, logic [31:0] mask, logic [47:0] target [LANES]);
      instr_t in;
      logic [47:0] lowest;
      logic [47:0] start;
      in = '0;
      in.warp = 6'(warp);
      in.opcode = {store, space};
      in.mask = mask;
      // Find the lowest lane address, counting from lane 0 across the wrap
      lowest = target[0];
      for (int lane = 1; lane < LANES; lane++) begin
        if ($signed(target[lane] - target[0]) < $signed(lowest - target[0])) lowest = target[lane];
      end
      case (random_range(0, 3))
        0: in.imm = '0;
        1: in.imm = 32'(random_range(0, 4095));
        2: in.imm = -32'(random_range(1, 4095));
        default: in.imm = random_word();
      endcase
      start = lowest - 48'(random_range(0, 255));
      in.base = start - {{16{in.imm[31]}}, in.imm};
      return with_offsets(in, target);
    endfunction

    function void permutation(output int order [LANES]);
      int swap;
      int other;
      for (int i = 0; i < LANES; i++) order[i] = i;
      for (int i = LANES - 1; i > 0; i--) begin
        other = random_range(0, i);
        swap = order[i];
        order[i] = order[other];
        order[other] = swap;
      end
    endfunction

    function instr_t stretch_instruction(int w);
      logic [47:0] target [LANES];
      int order [LANES];
      bit store;
      store = free_entries(w) >= 2 && !rpl_full[w] && chance(35);

      // Keep stores on even rows and loads on odd rows, so that no load of the
      // stretch hits a store of the stretch and every request issues
      permutation(order);
      for (int lane = 0; lane < LANES; lane++) target[lane] = shared_address(order[lane], 2 * random_range(0, ROWS / 2 - 1) + (store ? 0 : 1));
      return build(w, store, SPACE_SHARED, '1, target);
    endfunction

    function instr_t mixed_instruction(int w);
      logic [47:0] target [LANES];
      logic [31:0] mask;
      logic [40:0] line_base;
      int order [LANES];
      int choice;
      int pattern;
      int pool;
      int bank_span;
      bit store;
      logic [1:0] space;
      config_t core;
      core = current_config();
      choice = random_range(0, 99);
      if (choice < 45) space = SPACE_SHARED;
      else if (choice < 70) space = SPACE_GLOBAL;
      else if (choice < 94) space = SPACE_GENERIC;
      else space = SPACE_RESERVED;
      store = chance(35);

      // Active lanes
      choice = random_range(0, 99);
      if (choice < 65) mask = '1;
      else if (choice < 88) mask = random_word();
      else if (choice < 98) mask = 32'h1 << random_range(0, 31);
      else mask = '0;

      // Lane addresses
      permutation(order);
      pattern = random_range(0, 3);
      bank_span = (pattern == 3) ? random_range(1, 3) : 32;
      pool = chance(10) ? 32 : random_range(1, 6);
      line_base = {high_part, 25'(random_word())};
      for (int lane = 0; lane < LANES; lane++) begin
        if (space == SPACE_GLOBAL || space == SPACE_RESERVED) begin
          target[lane] = {line_base + 41'(random_range(0, pool - 1)), 5'(random_word()), 2'(random_word())};
        end else if (space == SPACE_GENERIC && (!core.enable[0] || chance(40))) begin
          target[lane] = {core.window + 30'(random_range(1, 3)), 11'(random_range(0, 7)), 5'(random_word()), 2'b0};
        end else if (space == SPACE_GENERIC) begin
          target[lane] = window_address(core.window, pattern == 0 ? order[lane] : random_range(0, bank_span - 1), random_range(0, 7));
        end else begin
          target[lane] = shared_address(pattern == 0 ? order[lane] : random_range(0, bank_span - 1), random_range(0, 7));
        end
      end
      return build(w, store, space, mask, target);
    endfunction

    function void feed();
      job_t job;
      if (feed_mode == 0) return;
      for (int w = 0; w < WARPS; w++) begin
        if (feed_budget > 0 && feed_warp[w] && !warp_busy[w] && work[w].items.size() == 0) begin
          if (feed_mode == 2) job.in = stretch_instruction(w);
          else job.in = mixed_instruction(w);
          job.replay = 1'b0;
          job.probe = 1'b0;
          work[w].push_back(job);
          feed_budget--;
        end
      end
    endfunction

    // ---------------------------------------------------------------------------
    // Core clock step

    function void core_step();
      bit ignore;
      full_history[cycle % 256] = rpl_full;
      bank_writes_step(1'b0);

      // Core reset
      if (!rst_n) begin
        if (!core_in_reset) begin
          core_in_reset = 1'b1;
          reset_fall_cycle = cycle;
          core_reset_model();
        end
        if (col_ready !== 1'b0 || cmt_ready !== 1'b0) fail("col_ready or cmt_ready high while rst_n is low");
        if (cycle >= reset_fall_cycle + 5) begin
          if (bank_valid != 0 || bank_done != 0 || lrq_valid || rpl_valid || rpl_full != 0) begin
            fail($sformatf("bank_valid, bank_done, lrq_valid, rpl_valid or rpl_full high in cycle %0d of a core reset", cycle - reset_fall_cycle));
          end
        end
        col_valid_next = 1'b0;
        cmt_valid_next = 1'b0;
        return;
      end
      if (core_in_reset) begin
        core_in_reset = 1'b0;
        reset_rise_cycle = cycle;
        history_start = cycle;
      end
      ignore = cycle <= reset_fall_cycle + 4;

      // Commit port
      if (cmt_ready !== 1'b1 && cycle >= reset_rise_cycle + 6) fail("cmt_ready low while the core is out of reset");
      if (cmt_valid && cmt_ready) begin
        accept_commit(cmt_warp, cmt_entry);
        cmt_offering = 1'b0;
      end

      // Collector port
      if (col_valid && col_ready) begin
        accept_instruction(offer);
        offering = 1'b0;
      end else if (ready_expected && col_valid) begin
        fail("col_ready low in a conflict-free stream");
      end
      if (backstop_cycle >= 0 && !backstop_released && cycle >= backstop_cycle + 3 && col_ready) begin
        fail("col_ready high while a store waits for a free entry");
      end

      // Watch progress
      if (!all_idle() && cycle - progress_cycle > 2000) fail("no instruction accepted or acknowledged for 2000 cycles");

      // Outputs
      if (!ignore) begin
        if (cycle >= reset_fall_cycle + 5 && ack_order.size() == 0 && accepted_total == 0 && (bank_valid != 0 || lrq_valid || rpl_valid)) begin
          fail("output active before any instruction was accepted");
        end
        for (int s = 0; s < SLICES; s++) observe_slice(s);
        observe_line();
        observe_ack();
        check_full();
      end

      // Neighbours
      bank_commit_step();
      feed();
      drive_scheduler();
      drive_commit();
    endfunction

    // ---------------------------------------------------------------------------
    // AHB-Lite master

    ahb_request_t ahb_queue [$];
    logic [31:0]  ahb_result_data [int];
    bit           ahb_result_error [int];
    bit           ahb_result_done [int];
    longint       ahb_result_start [int];
    int           ahb_next_id = 0;
    bit           address_valid = 1'b0;
    ahb_request_t address_phase;
    bit           data_valid = 1'b0;
    ahb_request_t data_phase;
    bit           data_error_first = 1'b0;
    realtime      data_start = 0.0;
    bit           fabric_in_reset = 1'b1;
    bit           fabric_reset_request = 1'b0;
    int           fabric_reset_length = FABRIC_RESET_CYCLES;
    longint       fabric_reset_start_h = 0;
    longint       fabric_reset_start_c = 0;
    longint       fabric_release_h = NEVER;
    int           ahb_transfers = 0;
    bit           fabric_reset_wanted = 1'b0;
    bit           reader_on = 1'b0;
    int           reader_errors = 0;

    // Core reset state as the fabric sees it
    function bit core_reset_settled_in(realtime at);
      return reset_fall_time <= at - 4 * HCLK_NS && (reset_rise_time < reset_fall_time || reset_rise_time > at);
    endfunction

    function bit core_reset_settled_out(realtime at);
      return reset_rise_time > reset_fall_time && reset_rise_time <= at - 8 * HCLK_NS
             || reset_rise_time < reset_fall_time && reset_fall_time > at && reset_rise_time <= at - 8 * HCLK_NS;
    endfunction

    function bit ahb_idle();
      return ahb_queue.size() == 0 && !address_valid && !data_valid;
    endfunction

    function void fabric_reset_model();
      reg_window = WINDOW_RESET;
      reg_enable = ENABLE_RESET;
      allow_config(current_config());
      collapse_pending = 1'b0;
      seen_single[0] = 1'b1;
      seen_double[0] = 1'b1;
    endfunction

    function void ahb_drive_next();
      ahb_request_t request;
      if (ahb_queue.size() > 0) begin
        request = ahb_queue.pop_front();
        address_valid = 1'b1;
        address_phase = request;
        ahb_hsel_next = request.sel;
        ahb_haddr_next = request.addr;
        ahb_htrans_next = request.trans;
        ahb_hwrite_next = request.write;
        ahb_hsize_next = request.size;
        ahb_hready_low_next = request.hready_low;
      end else begin
        address_valid = 1'b0;
        ahb_hsel_next = 1'b0;
        ahb_haddr_next = 12'(random_word());
        ahb_htrans_next = TRANS_IDLE;
        ahb_hwrite_next = 1'b0;
        ahb_hsize_next = SIZE_WORD;
        ahb_hready_low_next = 1'b0;
      end
    endfunction

    function string transfer_name(ahb_request_t request);
      if (request.write) return "write";
      return "read";
    endfunction

    function void ahb_complete(bit error, logic [31:0] rdata);
      bit may_error;
      bit may_okay;
      bit core_in;
      bit core_out;
      ahb_request_t request;
      request = data_phase;
      ahb_transfers++;
      core_in = core_reset_settled_in(data_start) && core_reset_settled_in($realtime);
      core_out = core_reset_settled_out(data_start) && core_reset_settled_out($realtime);

      // Expected response
      if (request.size != SIZE_WORD) begin
        may_error = 1'b1;
        may_okay = 1'b0;
      end else if (request.addr == REG_ERR_COUNT) begin
        may_error = !core_out;
        may_okay = !core_in;
      end else if (request.addr == REG_STATUS && request.write) begin
        may_error = 1'b1;
        may_okay = 1'b1;
      end else begin
        may_error = 1'b0;
        may_okay = 1'b1;
      end
      if (error && !may_error) fail($sformatf("AHB %s of %03h size %0d got ERROR", transfer_name(request), request.addr, request.size));
      if (!error && !may_okay) fail($sformatf("AHB %s of %03h size %0d got OKAY, expected ERROR", transfer_name(request), request.addr, request.size));

      // Read data
      if (!error && !request.write) begin
        case (request.addr)
          REG_WINDOW: if (rdata != reg_window) fail($sformatf("WINDOW read %08h, expected %08h", rdata, reg_window));
          REG_ENABLE: if (rdata != reg_enable) fail($sformatf("ENABLE read %08h, expected %08h", rdata, reg_enable));
          REG_ERR_COUNT: begin
            if (!count_fuzzy && (!seen_single.exists(int'(rdata[15:0])) || !seen_double.exists(int'(rdata[31:16])))) begin
              fail($sformatf("ERR_COUNT read %08h, which the core's counts never held (now %04h_%04h)", rdata, count_double[15:0], count_single[15:0]));
            end
          end
          REG_STATUS: begin
            if (rdata[31:2] != 0) fail($sformatf("STATUS read %08h, unused bits set", rdata));
            if (core_in && !rdata[0]) fail("STATUS.CORE_RESET reads 0 during a core reset");
            if (core_out && rdata[0]) fail("STATUS.CORE_RESET reads 1 with the core out of reset");
          if (!rdata[1] && !rdata[0] && core_out && data_start > config_event_time + HCLK_NS) begin
              collapse_pending = 1'b1;
              collapse_at = $realtime + 2.5;
            end
          end
          default: if (rdata != 0) fail($sformatf("read of unused %03h returned %08h", request.addr, rdata));
        endcase
      end

      // Effect of a write
      if (!error && request.write) begin
        case (request.addr)
          REG_WINDOW: begin
            reg_window = window_value(request.wdata);
            allow_config(current_config());
            config_event_time = $realtime;
          end
          REG_ENABLE: begin
            reg_enable = enable_value(request.wdata);
            allow_config(current_config());
            config_event_time = $realtime;
          end
          REG_ERR_COUNT: begin
            count_single = 0;
            count_double = 0;
            note_count();
          end
          default: ;
        endcase
      end
      ahb_result_data[request.id] = rdata;
      ahb_result_error[request.id] = error;
      ahb_result_done[request.id] = 1'b1;
    endfunction

    function void fabric_step();
      logic ready;
      logic resp;
      logic [31:0] rdata;
      ready = ahb_hreadyout;
      resp = ahb_hresp;
      rdata = ahb_hrdata;

      // Fabric reset
      if (fabric_in_reset) begin
        if (hcycle >= fabric_reset_start_h + 2 && (ready !== 1'b1 || resp !== 1'b0)) fail("ahb_hreadyout low or ahb_hresp high during hresetn");
        if (hcycle >= fabric_reset_start_h + fabric_reset_length && cycle >= fabric_reset_start_c + CORE_RESET_CYCLES) begin
          hresetn_next = 1'b1;
          fabric_in_reset = 1'b0;
          fabric_release_h = hcycle;
          config_event_time = $realtime;

          // Start a queued transfer in the first cycle after the reset
          ahb_drive_next();
        end
        return;
      end
      if (fabric_reset_request) begin
        fabric_reset_request = 1'b0;
        fabric_in_reset = 1'b1;
        fabric_reset_start_h = hcycle;
        fabric_reset_start_c = cycle;
        hresetn_next = 1'b0;
        fabric_reset_model();
        data_valid = 1'b0;
        address_valid = 1'b0;
        ahb_hsel_next = 1'b0;
        ahb_htrans_next = TRANS_IDLE;
        ahb_hready_low_next = 1'b0;
        return;
      end

      // Data phase
      if (data_valid) begin
        if (!ready) begin
          if (!resp) fail("AHB wait state on an OKAY transfer");
          else if (data_error_first) fail("AHB ERROR response longer than two cycles");
          data_error_first = 1'b1;
          if (rdata != 0) fail($sformatf("ahb_hrdata %08h while no read ends", rdata));

          // Cancel the pipelined transfer, as AHB-Lite allows after ERROR
          if (address_valid) ahb_queue.push_front(address_phase);
          address_valid = 1'b0;
          ahb_hsel_next = 1'b0;
          ahb_htrans_next = TRANS_IDLE;
          ahb_hready_low_next = 1'b0;
          return;
        end
        if (resp && !data_error_first) fail("AHB ERROR response without its first cycle");
        if (!resp && data_error_first) fail("AHB ERROR response ends without ahb_hresp");
        if (!(!data_error_first && !data_phase.write) && rdata != 0) fail($sformatf("ahb_hrdata %08h while no read ends", rdata));
        ahb_complete(data_error_first, rdata);
        data_valid = 1'b0;
      end else begin
        if (!ready || resp) fail("ahb_hreadyout low or ahb_hresp high with no transfer");
        if (rdata != 0) fail($sformatf("ahb_hrdata %08h while no read ends", rdata));
      end

      // Address phase sampled at this edge
      if (address_valid) begin
        if (address_phase.sel && address_phase.trans[1] && !address_phase.hready_low) begin
          data_valid = 1'b1;
          data_phase = address_phase;
          data_error_first = 1'b0;
          data_start = $realtime;
          ahb_result_start[address_phase.id] = hcycle;
          ahb_hwdata_next = address_phase.write ? address_phase.wdata : random_word();
        end else begin
          ahb_result_data[address_phase.id] = '0;
          ahb_result_error[address_phase.id] = 1'b0;
          ahb_result_done[address_phase.id] = 1'b1;
          ahb_hwdata_next = random_word();
        end
      end else begin
        ahb_hwdata_next = random_word();
      end
      ahb_drive_next();
    endfunction

    // ---------------------------------------------------------------------------
    // Stimulus builders

    function int ahb_enqueue(logic [11:0] addr, bit write, logic [2:0] size, logic [31:0] wdata,
                                       logic [1:0] trans = TRANS_NONSEQ, bit sel = 1'b1, bit hready_low = 1'b0);
      ahb_request_t request;
      request.addr = addr;
      request.write = write;
      request.size = size;
      request.wdata = wdata;
      request.trans = trans;
      request.sel = sel;
      request.hready_low = hready_low;
      request.id = ahb_next_id;
      ahb_next_id++;
      ahb_queue.push_back(request);
      return request.id;
    endfunction

    function void send(instr_t in, bit probe = 1'b0);
      job_t job;
      job.in = in;
      job.replay = 1'b0;
      job.probe = probe;
      work[in.warp].push_back(job);
    endfunction

    function bit warp_idle(int w);
      return work[w].items.size() == 0 && !warp_busy[w];
    endfunction

    function bit all_idle();
      for (int w = 0; w < WARPS; w++) begin
        if (!warp_idle(w)) return 1'b0;
      end
      return feed_budget == 0 || feed_mode == 0;
    endfunction

    // Find the SRAM models of each slice
    function void find_srams();
      string path;
      int found;
      int count [SLICES];
      for (int s = 0; s < SLICES; s++) count[s] = 0;
      foreach (lsu_sram_fault_pkg::instances[i]) begin
        path = lsu_sram_fault_pkg::instances[i];
        found = -1;
        for (int s = 0; s < SLICES; s++) begin
          for (int c = 0; c + 8 <= path.len(); c++) begin
            if (path.substr(c, c + 7) == $sformatf("u_slice%0d", s)) begin
              if (c + 8 == path.len() || !(path[c + 8] >= "0" && path[c + 8] <= "9")) found = s;
            end
          end
        end
        if (found < 0) begin
          fail($sformatf("SRAM model %s lies in no slice", path));
        end else begin
          sram_path.push_back(path);
          sram_slice.push_back(found);
          count[found]++;
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        if (count[s] != ENTRIES) fail($sformatf("slice %0d has %0d SRAM models, expected %0d", s, count[s], ENTRIES));
      end
    endfunction

    // Flip read bits of one warp's word in every SRAM of a slice
    function void inject(int s, int w, logic [255:0] bits);
      string key;
      flip_model[s][w] = bits;
      foreach (sram_path[i]) begin
        if (sram_slice[i] == s) begin
          key = $sformatf("%s@%0d", sram_path[i], w);
          if (bits == 0) lsu_sram_fault_pkg::flip.delete(key);
          else lsu_sram_fault_pkg::flip[key] = bits;
        end
      end
    endfunction

    function void start_feed(int mode, int budget, int skip_warp = -1, int warps = WARPS);
      for (int w = 0; w < WARPS; w++) feed_warp[w] = w != skip_warp && w < warps;
      feed_mode = mode;
      feed_budget = budget;
    endfunction

    // Shared instruction with one lane per bank and row pair
    function instr_t shared_instruction(int w, bit store, logic [31:0] mask, int bank [LANES], int row [LANES]);
      logic [47:0] target [LANES];
      for (int lane = 0; lane < LANES; lane++) target[lane] = shared_address(bank[lane], row[lane]);
      return build(w, store, SPACE_SHARED, mask, target);
    endfunction

    // Shared instruction whose active lanes all go to one bank and row
    function instr_t single_word(int w, bit store, int bank, int row, logic [31:0] mask = 32'h1);
      int banks [LANES];
      int rows [LANES];
      for (int lane = 0; lane < LANES; lane++) begin
        banks[lane] = bank;
        rows[lane] = row;
      end
      return shared_instruction(w, store, mask, banks, rows);
    endfunction

    // Shared instruction over all 32 banks in one row
    function instr_t all_banks(int w, bit store, int row);
      int banks [LANES];
      int rows [LANES];
      for (int lane = 0; lane < LANES; lane++) begin
        banks[lane] = lane;
        rows[lane] = row;
      end
      return shared_instruction(w, store, '1, banks, rows);
    endfunction

    // Lanes over every bank, each lane in its own bank
    function instr_t conflict_instruction(int w, bit store, int bank, int ways);
      int banks [LANES];
      int rows [LANES];
      for (int lane = 0; lane < LANES; lane++) begin
        banks[lane] = bank;
        rows[lane] = 300 + lane % ways;
      end
      return shared_instruction(w, store, '1, banks, rows);
    endfunction

    // Global instruction with a given number of lines
    function instr_t global_instruction(int w, bit store, int lines, logic [31:0] mask = '1);
      logic [47:0] target [LANES];
      logic [40:0] line_base;
      line_base = {high_part, 25'(random_word())};
      for (int lane = 0; lane < LANES; lane++) begin
        target[lane] = {line_base + 41'((lane * 7) % lines), 5'(random_word()), 2'(random_word())};
      end
      return build(w, store, SPACE_GLOBAL, mask, target);
    endfunction

    // Generic load whose lanes probe two windows and their bit mixtures
    function instr_t window_probe(logic [29:0] a, logic [29:0] b);
      logic [47:0] target [LANES];
      logic [29:0] low;
      logic [29:0] window [LANES];
      window[0] = a;
      window[1] = b;
      for (int k = 1; k <= 13; k++) begin
        low = (30'h1 << k) - 30'h1;
        window[1 + k] = (b & low) | (a & ~low);
        window[14 + k] = (a & low) | (b & ~low);
      end
      window[28] = {a[29:14], 14'h0};
      window[29] = {a[29:14], 14'h3FFF};
      window[30] = a ^ 30'h1;
      window[31] = b ^ 30'h1;
      for (int lane = 0; lane < LANES; lane++) target[lane] = {window[lane], 11'd2000, 5'(lane), 2'b0};
      return build(47, 1'b0, SPACE_GENERIC, '1, target);
    endfunction

  endclass

endpackage
