// Top-level testbench
module phe_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import phe_pkg::*;
  import phe_tb_pkg::*;

  localparam longint WATCHDOG_CYCLES = 60000;

  // The reset assertion is synchronized too, so the readies may stay high for
  // up to four cycles after mrst_n is first sampled low, and reg_ack for up to
  // four rclk cycles after rrst_n. The readies rise at most four cycles after
  // mrst_n is sampled high.
  localparam int READY_FALL_CYCLES = 4;
  localparam int READY_RISE_CYCLES = 4;
  localparam int ACK_FALL_CYCLES = 4;

  // outputs may still carry old work until the synchronized reset has acted
  localparam longint RESET_SETTLE_CYCLES = longint'(READY_FALL_CYCLES) + 2;
  localparam real RCLK_PERIOD_NS = 10.0;

  // design ports
  logic                          mclk;
  logic                          rclk;
  logic                          mrst_n;
  logic                          rrst_n;
  logic                          scan_en;
  logic                          scan_mode;
  logic [CHAINS-1:0]             scan_in;
  logic [CHAINS-1:0]             scan_out;
  logic [LANES-1:0]              hint_valid;
  logic [LANES-1:0]              hint_ready;
  logic [LANES*FLIT_W-1:0]       hint_flit;
  logic [LANES-1:0]              snp_valid;
  logic [LANES-1:0]              snp_ready;
  logic [LANES*LINE_ADDR_W-1:0]  snp_addr;
  logic [LANES-1:0]              snp_wb;
  logic [LANES-1:0]              dmd_valid;
  logic [LANES-1:0]              dmd_ready;
  logic [LANES*LINE_ADDR_W-1:0]  dmd_addr;
  logic [LANES*DMD_ID_W-1:0]     dmd_id;
  logic [LANES-1:0]              dmd_rsp_valid;
  logic [LANES-1:0]              dmd_rsp_hit;
  logic [LANES*DMD_ID_W-1:0]     dmd_rsp_id;
  logic                          ret_valid;
  logic                          ret_ready;
  logic [LANE_W-1:0]             ret_lane;
  logic [DMD_ID_W-1:0]           ret_id;
  logic                          ret_last;
  logic [REQUESTER_W-1:0]        ret_requester;
  logic [STREAM_W-1:0]           ret_stream;
  logic [DIR_W-1:0]              ret_dir;
  logic                          ret_err;
  logic                          ret_stale;
  logic [BEAT_W-1:0]             ret_data;
  logic                          mc_req_valid;
  logic [LINE_ADDR_W-1:0]        mc_req_addr;
  logic [TAG_W-1:0]              mc_req_tag;
  logic                          mc_req_credit;
  logic                          mc_rd_valid;
  logic [TAG_W-1:0]              mc_rd_tag;
  logic [DIR_W-1:0]              mc_rd_dir;
  logic                          mc_rd_err;
  logic [LINE_W-1:0]             mc_rd_data;
  logic                          reg_req;
  logic                          reg_ack;
  logic                          reg_write;
  logic [7:0]                    reg_addr;
  logic [31:0]                   reg_wdata;
  logic [31:0]                   reg_rdata;

  phe_top dut (.*);

  // run selection
  string test_name;
  bit trace;
  int seed;
  real period_ns;
  longint cycle;
  bit finished;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    mclk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      mclk = ~mclk;
    end
  end

  // A run may lengthen one low phase of rclk to move its edges against mclk. The first rising
  // edge comes at 8.3 ns (9.7555 ns, 9.2 ns after the first rising mclk edge, in run regs) unless
  // +rclk_first_edge_ns sets it, and +rclk_period_ns sets the period.
  real rclk_stretch_ns = 0.0;
  real rclk_period_ns;
  real rclk_first_edge_ns;

  initial begin
    string run;
    if (!$value$plusargs("rclk_period_ns=%f", rclk_period_ns)) begin
      rclk_period_ns = RCLK_PERIOD_NS;
    end
    if (!$value$plusargs("rclk_first_edge_ns=%f", rclk_first_edge_ns)) begin
      rclk_first_edge_ns = 8.3;
      if ($value$plusargs("test=%s", run) && run == "regs") begin
        rclk_first_edge_ns = 9.7555;
      end
    end
    rclk = 1'b0;
    #(rclk_first_edge_ns);
    rclk = 1'b1;
    forever begin
      #(rclk_period_ns / 2.0);
      rclk = 1'b0;
      if (rclk_stretch_ns > 0.0) begin
        #(rclk_stretch_ns);
        rclk_stretch_ns = 0.0;
      end
      #(rclk_period_ns / 2.0);
      rclk = 1'b1;
    end
  end

  // failure and pass
  function automatic void fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  // watchdog
  always @(negedge mclk) begin
    if (cycle > WATCHDOG_CYCLES && !finished) begin
      fail("watchdog: run did not finish");
    end
  end

  // ------------------------------------------------------------------
  // Lane request queues (the mesh and the home agent)
  // ------------------------------------------------------------------

  logic [FLIT_W-1:0] hint_queue [LANES][$];
  logic [LINE_ADDR_W:0] snoop_queue [LANES][$];
  logic [LINE_ADDR_W-1:0] demand_queue [LANES][$];
  int demand_id_next [LANES];

  // ------------------------------------------------------------------
  // Reference model state
  // ------------------------------------------------------------------

  entry_c entries [SLICES][$];
  ghost_c ghosts [$];
  hint_c hints_in_flight [$];
  demand_c demands_out [LANES][$];
  snoop_c snoops_out [SLICES][$];
  return_c returns_out [$];
  bit history_valid [SLICES][ROWS];
  bit history_unsure [SLICES][ROWS];
  hint_c hint_log [$];
  longint hint_contention_cycle;
  logic [LINE_ADDR_W-1:0] history_line [SLICES][ROWS];

  // configuration as the model sees it
  bit model_hint_enable;
  int model_timeout;
  int model_timeout_old;
  longint model_timeout_change;

  // counters as the model sees them
  longint model_events [EVENTS];
  logic [EVENTS-1:0] model_inexact;
  longint model_hints_accepted;
  longint model_reads_issued;
  longint model_credit_overflows;

  // return beats
  return_c beat_line;
  bit beat_stale0;
  longint last_beat1_cycle [SLICES];

  // measurements
  longint count_hints;
  longint count_demands;
  longint count_snoops;
  longint count_reads;
  longint count_beats;
  longint count_hits;
  int worst_hit_latency;
  int hit_latency_samples;
  bit exact_latency;
  bit hit_timed;
  longint demand_accept_cycle [logic [LINE_ADDR_W-1:0]];
  longint beat0_cycle [logic [LINE_ADDR_W-1:0]];

  // exact response cycle of a demand held in steering only by snoops (run order)
  longint expected_rsp_lag [logic [LINE_ADDR_W-1:0]];
  bit check_held_cycle;
  int held_cycle_arg;

  // return fairness (run fairness)
  bit fair_on;
  int fair_most;
  longint fair_lines;
  longint fair_anchored;

  // reset bookkeeping
  longint mrst_low_cycle;
  logic mrst_at_edge;
  int mrst_low_edges;
  int mrst_high_edges;
  bit mrst_seen_low;
  bit mrst_low_previous;

  // mrst_n as the design samples it
  always @(posedge mclk) begin
    mrst_at_edge = mrst_n;
    mrst_low_edges = mrst_n ? 0 : mrst_low_edges + 1;
    mrst_high_edges = mrst_n ? mrst_high_edges + 1 : 0;
  end

  // ------------------------------------------------------------------
  // Memory controller model
  // ------------------------------------------------------------------

  typedef struct {
    logic [TAG_W-1:0] tag;
    logic [LINE_ADDR_W-1:0] line;
    longint due;
    int serial;
  } read_t;

  read_t reads_pending [$];
  longint credits_due [$];
  bit tag_out [1 << TAG_W];
  int credits_owed;
  int read_latency;
  int read_latency_spread;
  int credit_delay;
  bit credits_held;
  int read_serial;
  bit error_line [logic [LINE_ADDR_W-1:0]];
  bit hold_line [logic [LINE_ADDR_W-1:0]];
  logic [TAG_W-1:0] read_tag_of [logic [LINE_ADDR_W-1:0]];
  bit strict_stale;
  logic [LINE_ADDR_W-1:0] line_by_tag [1 << TAG_W];
  longint data_sent_cycle [logic [LINE_ADDR_W-1:0]];
  longint read_issue_cycle [logic [LINE_ADDR_W-1:0]];

  // bench-made faults
  bit inject_bogus_read;
  logic [TAG_W-1:0] inject_bogus_tag;
  bit inject_extra_credit;

  // return port
  int ret_ready_percent;
  bit ret_ready_hold;

  // Slices that a run leaves quiet, read only by the white-box checks of the extra bench
  // (tests/gating): idle (no request, no read data, no live entry), empty (no request and no
  // live entry, while read data for tags that are not out may arrive) and held (a live entry).
  bit [SLICES-1:0] idle_slices;
  bit [SLICES-1:0] empty_slices;
  bit [SLICES-1:0] held_slices;

  // ------------------------------------------------------------------
  // Model: entry lookup
  // ------------------------------------------------------------------

  function automatic entry_c find_entry(int slice, logic [LINE_ADDR_W-1:0] line);
    for (int index = 0; index < entries[slice].size(); index++) begin
      if (entries[slice][index].line == line) begin
        return entries[slice][index];
      end
    end
    return null;
  endfunction

  function automatic entry_c find_entry_index(int slice, int entry_index);
    for (int index = 0; index < entries[slice].size(); index++) begin
      if (entries[slice][index].index == entry_index) begin
        return entries[slice][index];
      end
    end
    return null;
  endfunction

  function automatic void remove_entry(int slice, entry_c entry);
    for (int index = 0; index < entries[slice].size(); index++) begin
      if (entries[slice][index] == entry) begin
        entries[slice].delete(index);
        return;
      end
    end
  endfunction

  function automatic bit maybe_free(entry_c entry);
    return entry.free_from <= cycle || !entry.certain;
  endfunction

  function automatic void count_event(int event_index);
    model_events[event_index]++;
  endfunction

  // timeout window of an entry in WAIT or FILLED
  // the timeout before the last change counts only if it could end the entry before that change
  function automatic longint timeout_earliest(entry_c entry);
    longint by_new;
    longint by_old;
    by_new = entry.alloc_cycle + (longint'(model_timeout) - 2) * longint'(TICK_CYCLES);
    by_old = entry.alloc_cycle + (longint'(model_timeout_old) - 2) * longint'(TICK_CYCLES);
    if (by_old < by_new && by_old <= model_timeout_change + 3 * longint'(TICK_CYCLES)) begin
      return by_old;
    end
    return by_new;
  endfunction

  function automatic longint timeout_latest(entry_c entry);
    longint by_age;
    by_age = entry.alloc_latest + (longint'(model_timeout) + 2) * longint'(TICK_CYCLES);
    if (entry.alloc_latest < model_timeout_change && by_age < model_timeout_change + 3 * TICK_CYCLES) begin
      by_age = model_timeout_change + 3 * TICK_CYCLES;
    end
    return by_age;
  endfunction

  function automatic bit timeout_possible(entry_c entry);
    return (entry.state == S_WAIT || entry.state == S_FILLED) && cycle >= timeout_earliest(entry);
  endfunction

  // ------------------------------------------------------------------
  // Model: hint
  // ------------------------------------------------------------------

  // Steering takes hints to one slice round robin over the lanes, so after two hints to one slice
  // in one cycle, or a lane kept waiting, a hint can be overtaken by up to two rounds of later ones.
  function automatic bit hint_reorder_possible(longint accept_cycle);
    return hint_contention_cycle >= accept_cycle - REORDER_WINDOW;
  endfunction

  // two hints to one history row whose order the slice may swap
  function automatic bit hint_row_conflict(hint_c other, hint_c hint);
    logic [LINE_ADDR_W-1:0] line;
    logic [LINE_ADDR_W-1:0] other_line;
    line = hint.flit[LINE_ADDR_W-1:0];
    other_line = other.flit[LINE_ADDR_W-1:0];
    return other != hint && other_line != line && home_slice(other_line) == home_slice(line)
      && history_row(other_line) == history_row(line)
      && other.accept_cycle + REORDER_WINDOW >= hint.accept_cycle && hint.accept_cycle + REORDER_WINDOW >= other.accept_cycle;
  endfunction

  function automatic void model_hint(hint_c hint);
    logic [LINE_ADDR_W-1:0] line;
    int slice;
    int row;
    entry_c live;
    entry_c entry;
    int certain_live;
    bit certain;
    bit buffer_risk;
    bit reorder;
    bit row_unsure;
    line = hint.flit[LINE_ADDR_W-1:0];
    slice = home_slice(line);
    row = history_row(line);
    if (!model_hint_enable) begin
      return;
    end

    // hints to one slice may reach it in another order than the ports took them
    reorder = hint_reorder_possible(hint.accept_cycle);
    row_unsure = history_unsure[slice][row];
    if (reorder) begin
      foreach (hint_log[index]) begin
        if (hint_row_conflict(hint_log[index], hint)) begin
          row_unsure = 1'b1;
        end
      end
      foreach (hints_in_flight[index]) begin
        if (hint_row_conflict(hints_in_flight[index], hint)) begin
          row_unsure = 1'b1;
        end
      end
    end
    hint_log.push_back(hint);
    if (row_unsure) begin
      model_inexact |= EVENTS'((1 << EV_HINT_REPEAT) | (1 << EV_HINT_LIVE) | (1 << EV_ALLOC) | (1 << EV_ALLOC_FULL) | (1 << EV_WBUF_DROP));
    end
    else if (history_valid[slice][row] && history_line[slice][row] == line) begin
      count_event(EV_HINT_REPEAT);
      return;
    end
    history_valid[slice][row] = 1'b1;
    history_line[slice][row] = line;
    history_unsure[slice][row] = row_unsure && reorder;
    certain = !row_unsure;
    live = find_entry(slice, line);
    if (live != null) begin
      if (!maybe_free(live) && !timeout_possible(live)) begin
        count_event(EV_HINT_LIVE);
        return;
      end
      certain = 1'b0;
    end
    certain_live = 0;
    for (int index = 0; index < entries[slice].size(); index++) begin
      if (!maybe_free(entries[slice][index])) begin
        certain_live++;
      end
    end
    if (certain_live >= ENTRIES && !reorder) begin
      if (!row_unsure) begin
        count_event(EV_ALLOC_FULL);
      end
      return;
    end
    if (certain_live >= ENTRIES) begin
      model_inexact |= EVENTS'((1 << EV_ALLOC) | (1 << EV_ALLOC_FULL));
      certain = 1'b0;
    end
    if (entries[slice].size() >= ENTRIES || (reorder && entries[slice].size() + REORDER_MARGIN >= ENTRIES)) begin
      certain = 1'b0;
    end
    buffer_risk = cycle <= last_beat1_cycle[slice] + 6;
    foreach (returns_out[index]) begin
      if (returns_out[index].slice == slice && returns_out[index].data_known) begin
        buffer_risk = 1'b1;
      end
    end
    if (beat_line != null && beat_line.slice == slice) begin
      buffer_risk = 1'b1;
    end

    // a hit whose response has not come yet may be reading the tracker macro now
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < demands_out[lane].size(); index++) begin
        if (demands_out[lane][index].slice == slice && find_entry(slice, demands_out[lane][index].line) != null) begin
          buffer_risk = 1'b1;
        end
      end
    end
    entry = new();
    entry.line = line;
    entry.index = -1;
    entry.state = S_WAIT;
    entry.owners = {flit_owner(hint.flit)};
    entry.alloc_cycle = cycle;
    entry.alloc_latest = cycle;
    entry.certain = certain && !buffer_risk;
    entry.buffer_only = certain && buffer_risk;
    entry.read_sent_cycle = -1;
    entry.free_from = 64'h7fff_ffff_ffff_ffff;
    entries[slice].push_back(entry);
    if (entry.certain) begin
      count_event(EV_ALLOC);
    end
    else if (!entry.buffer_only) begin
      model_inexact |= EVENTS'((1 << EV_ALLOC) | (1 << EV_HINT_LIVE) | (1 << EV_ALLOC_FULL) | (1 << EV_WBUF_DROP));
    end
  endfunction

  // ------------------------------------------------------------------
  // Model: early read seen at the controller port
  // ------------------------------------------------------------------

  function automatic void model_read_issued(logic [LINE_ADDR_W-1:0] line, logic [TAG_W-1:0] tag);
    int slice;
    int entry_index;
    entry_c entry;
    entry_c other;
    slice = int'(tag[ENTRY_W +: SLICE_W]);
    entry_index = int'(tag[ENTRY_W-1:0]);
    if (!(home_slice(line) == slice)) fail($sformatf("early read of line %h names slice %0d, home slice is %0d", line, slice, home_slice(line)));
    if (!(entry_index < ENTRIES)) fail($sformatf("early read names entry %0d", entry_index));
    entry = null;
    for (int index = 0; index < entries[slice].size(); index++) begin
      if (entries[slice][index].line == line && entries[slice][index].index < 0 && entry == null) begin
        entry = entries[slice][index];
      end
    end
    if (!(entry != null)) fail($sformatf("early read for line %h in slice %0d, which has no allocation waiting for its read", line, slice));
    other = find_entry_index(slice, entry_index);
    if (!(other == null)) fail($sformatf("early read for slice %0d entry %0d, which still holds line %h", slice, entry_index, other == null ? 46'd0 : other.line));
    entry.index = entry_index;

    // hints to one line that overlapped may each have allocated; one did, and the return tells whose
    for (int index = entries[slice].size() - 1; index >= 0; index--) begin
      other = entries[slice][index];
      if (other != entry && other.line == line && other.index < 0) begin
        foreach (other.owners[owner]) begin
          entry.owners.push_back(other.owners[owner]);
        end
        if (other.alloc_cycle < entry.alloc_cycle) begin
          entry.alloc_cycle = other.alloc_cycle;
        end
        if (other.alloc_latest > entry.alloc_latest) begin
          entry.alloc_latest = other.alloc_latest;
        end
        if (other.buffer_only || other.state != entry.state) begin
          model_inexact |= EVENTS'((1 << EV_ALLOC) | (1 << EV_WBUF_DROP) | (1 << EV_TIMEOUT) | (1 << EV_SNP_DROP));
        end
        entries[slice].delete(index);
      end
    end
    if (!entry.certain) begin
      entry.certain = 1'b1;
      count_event(EV_ALLOC);
    end
    read_issue_cycle[line] = cycle;
    read_tag_of[line] = tag;
  endfunction

  // ------------------------------------------------------------------
  // Model: read data takes effect
  // ------------------------------------------------------------------

  function automatic void model_read_data(logic [TAG_W-1:0] tag, logic [DIR_W-1:0] dir, bit err, logic [LINE_W-1:0] data, longint sent_cycle);
    int slice;
    entry_c entry;
    ghost_c ghost;
    slice = int'(tag[ENTRY_W +: SLICE_W]);
    entry = find_entry_index(slice, int'(tag[ENTRY_W-1:0]));
    if (entry == null || entry.state == S_FILLED || entry.state == S_RETURNING) begin
      count_event(EV_RD_DROP);
      return;
    end
    case (entry.state)
      S_WAIT: begin
        if (err) begin
          count_event(EV_RD_ERR);
          ghost = new();
          ghost.line = entry.line;
          ghost.slice = slice;
          ghost.read_cycle = sent_cycle;
          ghost.data = data;
          ghost.dir = dir;
          ghost.owners = entry.owners;
          ghosts.push_back(ghost);
          remove_entry(slice, entry);
        end
        else begin
          entry.state = S_FILLED;
          entry.dir = dir;
          entry.err = 1'b0;
          entry.data = data;
        end
      end
      S_DEMANDED: begin
        if (err) begin
          count_event(EV_RD_ERR);
        end
        entry.state = S_RETURNING;
        entry.free_from = cycle;
        entry.ret.data = data;
        entry.ret.dir = dir;
        entry.ret.err = err;
        entry.ret.data_known = 1'b1;
        entry.ret.hit_cycle = cycle;
      end
      S_DROPPED: begin
        remove_entry(slice, entry);
      end
      default: begin
      end
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Model: snoop or writeback
  // ------------------------------------------------------------------

  function automatic void model_snoop(int slice, snoop_c snoop);
    entry_c entry;
    entry = find_entry(slice, snoop.line);
    if (entry == null) begin
      return;
    end
    if (!entry.certain || (entry.state == S_RETURNING && entry.free_from <= cycle)) begin
      model_inexact |= EVENTS'((1 << EV_SNP_DROP) | (1 << EV_STALE) | (1 << EV_TIMEOUT) | (1 << EV_RD_ERR) | (1 << EV_RD_DROP));
    end
    case (entry.state)
      S_WAIT: begin
        if (timeout_possible(entry)) begin
          model_inexact |= EVENTS'((1 << EV_SNP_DROP) | (1 << EV_TIMEOUT));
        end
        count_event(EV_SNP_DROP);
        entry.state = S_DROPPED;
        if (entry.read_sent_cycle >= 0) begin
          entry.free_from = entry.read_sent_cycle + READ_LAG_MIN;
        end
        if (entry.read_sent_cycle >= 0 && entry.read_sent_err) begin
          model_inexact |= EVENTS'((1 << EV_RD_ERR) | (1 << EV_RD_DROP));
        end
      end
      S_FILLED: begin
        if (timeout_possible(entry)) begin
          model_inexact |= EVENTS'((1 << EV_SNP_DROP) | (1 << EV_TIMEOUT));
        end
        count_event(EV_SNP_DROP);
        remove_entry(slice, entry);
      end
      S_DEMANDED: begin
        if (snoop.wb) begin
          count_event(EV_STALE);
          entry.ret.stale = STALE_BOTH;
        end
      end
      S_RETURNING: begin
        if (snoop.wb) begin

          // a writeback matched by the cycle after the hit meets the entry before its read-out
          if (strict_stale && snoop.accept_cycle + MATCH_LAG <= entry.ret.hit_cycle + 1) begin
            count_event(EV_STALE);
            entry.ret.stale = STALE_BOTH;
          end
          else begin
            model_inexact |= EVENTS'(1 << EV_STALE);
            if (entry.ret.stale == STALE_NONE) begin
              entry.ret.stale = STALE_ANY;
            end
          end
        end
      end
      default: begin
      end
    endcase
  endfunction

  // apply snoops that no older demand holds back
  function automatic void apply_snoops(int slice, longint up_to_accept, bit forced);
    longint oldest_demand;
    oldest_demand = 64'h7fff_ffff_ffff_ffff;
    foreach (demands_out[lane]) begin
      for (int index = 0; index < demands_out[lane].size(); index++) begin
        if (demands_out[lane][index].slice == slice && demands_out[lane][index].accept_cycle < oldest_demand) begin
          oldest_demand = demands_out[lane][index].accept_cycle;
        end
      end
    end
    while (snoops_out[slice].size() > 0) begin
      if (forced) begin
        if (snoops_out[slice][0].accept_cycle > up_to_accept) begin
          break;
        end
      end
      else begin
        if (snoops_out[slice][0].accept_cycle + MATCH_LAG > cycle) begin
          break;
        end
        if (snoops_out[slice][0].accept_cycle > oldest_demand) begin
          break;
        end
      end
      model_snoop(slice, snoops_out[slice].pop_front());
    end
  endfunction

  // ------------------------------------------------------------------
  // Model: demand response
  // ------------------------------------------------------------------

  function automatic void model_demand(demand_c demand, bit seen_hit);
    entry_c entry;
    return_c ret;
    bit expect_hit;
    bit ambiguous;
    longint match_cycle;
    ghost_c ghost;
    int ghost_index;
    match_cycle = cycle - MATCH_TO_RSP;
    apply_snoops(demand.slice, demand.accept_cycle, 1'b1);
    entry = find_entry(demand.slice, demand.line);
    ambiguous = 1'b0;
    expect_hit = 1'b0;
    ghost = null;
    ghost_index = -1;
    if (entry == null) begin
      foreach (ghosts[index]) begin
        if (ghosts[index].line == demand.line && ghosts[index].slice == demand.slice && match_cycle <= ghosts[index].read_cycle + READ_LAG_MAX) begin
          ghost = ghosts[index];
          ghost_index = index;
        end
      end
      if (ghost != null) begin
        ambiguous = 1'b1;
      end
    end
    else begin
      case (entry.state)
        S_WAIT: begin
          expect_hit = 1'b1;
          if (entry.read_sent_cycle >= 0 && entry.read_sent_err && match_cycle >= entry.read_sent_cycle + READ_LAG_MIN) begin
            ambiguous = 1'b1;
          end
          if (!entry.certain || timeout_possible(entry)) begin
            ambiguous = 1'b1;
          end
        end
        S_FILLED: begin
          expect_hit = 1'b1;
          if (!entry.certain || timeout_possible(entry)) begin
            ambiguous = 1'b1;
          end
        end
        default: begin
          expect_hit = 1'b0;
        end
      endcase
    end
    if (ambiguous) begin
      model_inexact |= EVENTS'((1 << EV_RD_ERR) | (1 << EV_TIMEOUT) | (1 << EV_SNP_DROP) | (1 << EV_ALLOC) | (1 << EV_WBUF_DROP));
    end
    else begin
      if (!(seen_hit == expect_hit)) fail($sformatf("demand lane %0d id %0d line %h slice %0d accepted at %0d: response %s, expected %s",
        demand.lane, demand.id, demand.line, demand.slice, demand.accept_cycle, seen_hit ? "hit" : "miss", expect_hit ? "hit" : "miss"));
    end
    if (!seen_hit) begin
      count_event(EV_DMD_MISS);
      if (entry != null && ambiguous && (entry.state == S_WAIT || entry.state == S_FILLED)) begin

        // the miss shows which way the free order went
        if (!entry.certain) begin
          remove_entry(demand.slice, entry);
        end
        else if (entry.state == S_WAIT && entry.read_sent_cycle >= 0 && entry.read_sent_err) begin
          entry.free_from = cycle;
        end
        else if (entry.state == S_WAIT) begin
          entry.state = S_DROPPED;
          entry.free_from = entry.read_sent_cycle >= 0 ? entry.read_sent_cycle + READ_LAG_MIN : entry.free_from;
        end
        else begin
          remove_entry(demand.slice, entry);
        end
      end
      return;
    end
    count_event(EV_DMD_HIT);
    count_hits++;
    ret = new();
    ret.lane = demand.lane;
    ret.id = demand.id;
    ret.line = demand.line;
    ret.slice = demand.slice;
    ret.stale = STALE_NONE;
    ret.accept_cycle = demand.accept_cycle;
    ret.hit_cycle = match_cycle;
    ret.rsp_cycle = cycle;
    ret.timed = hit_timed;
    if (ghost != null) begin
      ret.owners = ghost.owners;
      ret.data = ghost.data;
      ret.dir = ghost.dir;
      ret.err = 1'b1;
      ret.data_known = 1'b1;
      count_event(EV_RD_ERR);
      ghosts.delete(ghost_index);
      returns_out.push_back(ret);
      return;
    end
    ret.owners = entry.owners;
    entry.ret = ret;
    if (entry.state == S_FILLED) begin
      ret.data = entry.data;
      ret.dir = entry.dir;
      ret.err = 1'b0;
      ret.data_known = 1'b1;
      ret.filled_at_hit = 1'b1;
      entry.state = S_RETURNING;
      entry.free_from = match_cycle;
    end
    else begin
      ret.data_known = 1'b0;
      ret.filled_at_hit = 1'b0;
      entry.state = S_DEMANDED;
    end
    returns_out.push_back(ret);
  endfunction

  // ------------------------------------------------------------------
  // Model: scheduled work of one cycle
  // ------------------------------------------------------------------

  typedef struct {
    longint due;
    logic [TAG_W-1:0] tag;
    logic [DIR_W-1:0] dir;
    bit err;
    logic [LINE_W-1:0] data;
    longint sent;
  } read_effect_t;

  read_effect_t read_effects [$];

  function automatic void model_cycle();
    read_effect_t effect;

    // hints reach their slices
    while (hints_in_flight.size() > 0 && hints_in_flight[0].accept_cycle + HINT_LAG <= cycle) begin
      model_hint(hints_in_flight.pop_front());
    end

    // hints too old to be overtaken
    while (hint_log.size() > 0 && hint_log[0].accept_cycle + 2 * REORDER_WINDOW < cycle) begin
      void'(hint_log.pop_front());
    end

    // read data reaches its entry
    while (read_effects.size() > 0 && read_effects[0].due <= cycle) begin
      effect = read_effects.pop_front();
      model_read_data(effect.tag, effect.dir, effect.err, effect.data, effect.sent);
    end

    // snoops without an older demand
    for (int slice = 0; slice < SLICES; slice++) begin
      apply_snoops(slice, 0, 1'b0);
    end

    // timeouts and lost allocations
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int index = entries[slice].size() - 1; index >= 0; index--) begin
        entry_c entry;
        entry = entries[slice][index];
        if (!entry.certain && entry.index < 0 && cycle > entry.alloc_cycle + READ_DEADLINE && !credits_held) begin
          if (entry.buffer_only) begin
            count_event(EV_WBUF_DROP);
          end
          entries[slice].delete(index);
          continue;
        end
        if ((entry.state == S_WAIT || entry.state == S_FILLED) && cycle >= timeout_latest(entry)) begin
          count_event(EV_TIMEOUT);
          if (entry.state == S_WAIT) begin
            entry.state = S_DROPPED;
            if (entry.read_sent_cycle >= 0) begin
              entry.free_from = entry.read_sent_cycle + READ_LAG_MIN;
            end
          end
          else begin
            entries[slice].delete(index);
          end
        end
      end
    end

    // ghosts age out
    while (ghosts.size() > 0 && ghosts[0].read_cycle + READ_LAG_MAX + 8 < cycle) begin
      void'(ghosts.pop_front());
    end

    // early reads owed
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int index = 0; index < entries[slice].size(); index++) begin
        if (entries[slice][index].certain && entries[slice][index].index < 0 && cycle > entries[slice][index].alloc_cycle + READ_DEADLINE && !credits_held) begin
          fail($sformatf("slice %0d line %h allocated at %0d never issued its early read", slice, entries[slice][index].line, entries[slice][index].alloc_cycle));
        end
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Model reset with mrst_n
  // ------------------------------------------------------------------

  function automatic void model_reset();
    for (int slice = 0; slice < SLICES; slice++) begin
      entries[slice].delete();
      snoops_out[slice].delete();
      last_beat1_cycle[slice] = -100;
      for (int row = 0; row < ROWS; row++) begin
        history_valid[slice][row] = 1'b0;
        history_unsure[slice][row] = 1'b0;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      demands_out[lane].delete();
    end
    ghosts.delete();
    hints_in_flight.delete();
    hint_log.delete();
    hint_contention_cycle = -1000;
    returns_out.delete();
    read_effects.delete();
    beat_line = null;
    model_hint_enable = 1'b1;
    model_timeout = 'h40;
    model_timeout_old = 'h40;
    model_timeout_change = 0;
    for (int index = 0; index < EVENTS; index++) begin
      model_events[index] = 0;
    end
    model_inexact = '0;
    model_hints_accepted = 0;
    model_reads_issued = 0;
    model_credit_overflows = 0;
    data_sent_cycle.delete();
    read_issue_cycle.delete();
  endfunction

  function automatic void controller_reset();
    reads_pending.delete();
    credits_due.delete();
    credits_owed = 0;
    for (int tag = 0; tag < (1 << TAG_W); tag++) begin
      tag_out[tag] = 1'b0;
    end
  endfunction

  // ------------------------------------------------------------------
  // Port monitor: outputs of the current cycle
  // ------------------------------------------------------------------

  function automatic void observe();
    bit in_reset;
    demand_c demand;

    // readies low in reset, high again soon after it
    in_reset = !mrst_at_edge;
    if (mrst_low_edges > READY_FALL_CYCLES) begin
      if (!(hint_ready === '0 && dmd_ready === '0 && snp_ready === '0)) fail($sformatf("ready high %0d cycles after mrst_n was sampled low (hint %b demand %b snoop %b)", mrst_low_edges, hint_ready, dmd_ready, snp_ready));
    end
    if (mrst_high_edges == READY_RISE_CYCLES) begin
      if (!(hint_ready === '1 && dmd_ready === '1 && snp_ready === '1)) fail($sformatf("readies not all high %0d cycles after mrst_n was sampled high (hint %b demand %b snoop %b)", mrst_high_edges, hint_ready, dmd_ready, snp_ready));
    end

    // outputs of work in flight when the reset came are not checked
    if (mrst_seen_low && cycle <= mrst_low_cycle + RESET_SETTLE_CYCLES) begin
      return;
    end
    if (in_reset) begin
      check(dmd_rsp_valid === '0 && ret_valid === 1'b0 && mc_req_valid === 1'b0, "responses, returns or reads while mrst_n is low");
      return;
    end

    // demand responses
    for (int lane = 0; lane < LANES; lane++) begin
      if (dmd_rsp_valid[lane] === 1'b1) begin
        if (!(demands_out[lane].size() > 0)) fail($sformatf("response on lane %0d without a demand", lane));
        demand = demands_out[lane].pop_front();
        if (trace) begin
          $display("cycle %0d: response lane %0d id %0d hit %b line %h", cycle, lane, demand.id, dmd_rsp_hit[lane], demand.line);
        end
        if (!(dmd_rsp_id[lane * DMD_ID_W +: DMD_ID_W] == DMD_ID_W'(demand.id))) fail($sformatf("response on lane %0d has id %0d, expected %0d", lane, dmd_rsp_id[lane * DMD_ID_W +: DMD_ID_W], demand.id));
        if (!(cycle - demand.accept_cycle >= RSP_LAG)) fail($sformatf("response on lane %0d after %0d cycles", lane, cycle - demand.accept_cycle));
        if (exact_latency && !(cycle - demand.accept_cycle == RSP_LAG)) fail($sformatf("uncontended response on lane %0d after %0d cycles, expected %0d", lane, cycle - demand.accept_cycle, RSP_LAG));
        if (expected_rsp_lag.exists(demand.line)) begin
          if (check_held_cycle && !(cycle - demand.accept_cycle == expected_rsp_lag[demand.line])) fail($sformatf("demand lane %0d id %0d line %h held by snoops: response after %0d cycles, expected %0d", lane, demand.id, demand.line, cycle - demand.accept_cycle, expected_rsp_lag[demand.line]));
          expected_rsp_lag.delete(demand.line);
        end
        model_demand(demand, dmd_rsp_hit[lane]);
      end
      else begin
        if (!(dmd_rsp_valid[lane] === 1'b0)) fail($sformatf("response valid of lane %0d unknown", lane));
      end
    end

    // demands waiting too long for their response
    for (int lane = 0; lane < LANES; lane++) begin
      if (demands_out[lane].size() > 0) begin
        if (!(cycle - demands_out[lane][0].accept_cycle < 200)) fail($sformatf("demand lane %0d id %0d got no response", lane, demands_out[lane][0].id));
      end
    end

    // return beats
    check(ret_valid !== 1'bx, "ret_valid unknown");
    if (trace && ret_valid === 1'b1 && ret_ready !== 1'b1) begin
      $display("cycle %0d: beat waiting lane %0d id %0d last %b", cycle, ret_lane, ret_id, ret_last);
    end
    if (ret_valid === 1'b1 && ret_ready === 1'b1) begin
      count_beats++;
      observe_beat();
    end
    else if (beat_line != null) begin
      check(ret_valid !== 1'b1 || ret_ready !== 1'b1, "beat lost");
    end

    // early reads at the controller
    check(mc_req_valid !== 1'bx, "mc_req_valid unknown");
    if (mc_req_valid === 1'b1) begin
      if (trace) begin
        $display("cycle %0d: early read line %h tag %h", cycle, mc_req_addr, mc_req_tag);
      end
      count_reads++;
      model_reads_issued++;
      controller_request(mc_req_addr, mc_req_tag);
      model_read_issued(mc_req_addr, mc_req_tag);
    end
  endfunction

  // one transfer on the return port
  function automatic void observe_beat();
    return_c ret;
    int found;
    if (trace) begin
      $display("cycle %0d: beat lane %0d id %0d last %b err %b stale %b", cycle, ret_lane, ret_id, ret_last, ret_err, ret_stale);
    end
    if (beat_line == null) begin
      if (!(ret_last == 1'b0)) fail($sformatf("return beat 1 (lane %0d id %0d) without beat 0", ret_lane, ret_id));
      found = -1;
      foreach (returns_out[index]) begin
        if (found < 0 && returns_out[index].lane == int'(ret_lane) && returns_out[index].id == int'(ret_id)) begin
          found = index;
        end
      end
      if (!(found >= 0)) fail($sformatf("returned line lane %0d id %0d was not expected", ret_lane, ret_id));
      ret = returns_out[found];
      returns_out.delete(found);
      if (!(ret.data_known)) fail($sformatf("line lane %0d id %0d returned before its read data", ret_lane, ret_id));
      check_beat(ret, 0);
      if (fair_on) begin
        fair_returned(ret);
      end
      beat_line = ret;
      beat_stale0 = ret_stale;
      beat0_cycle[ret.line] = cycle;

      // entry freed by its read-out
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int index = 0; index < entries[slice].size(); index++) begin
          if (entries[slice][index].ret == ret) begin
            entries[slice].delete(index);
            break;
          end
        end
      end

      // hit latency
      if (ret.filled_at_hit && ret.timed) begin
        if (int'(cycle - ret.accept_cycle) > worst_hit_latency) begin
          worst_hit_latency = int'(cycle - ret.accept_cycle);
        end
        if (exact_latency && !(cycle - ret.accept_cycle == longint'(HIT_LATENCY))) fail($sformatf("uncontended hit lane %0d id %0d: beat 0 after %0d cycles, expected %0d", ret.lane, ret.id, cycle - ret.accept_cycle, HIT_LATENCY));
        hit_latency_samples++;
      end
    end
    else begin
      ret = beat_line;
      if (!(ret_last == 1'b1)) fail($sformatf("second beat of lane %0d id %0d lacks ret_last", ret.lane, ret.id));
      if (!(int'(ret_lane) == ret.lane && int'(ret_id) == ret.id)) fail($sformatf("beat 1 of lane %0d id %0d came as lane %0d id %0d", ret.lane, ret.id, ret_lane, ret_id));
      check_beat(ret, 1);
      beat_line = null;
      last_beat1_cycle[ret.slice] = cycle;
    end
  endfunction

  // requester and stream from one of the hints that may have allocated the entry
  function automatic void check_owner(return_c ret, string name);
    owner_t seen;
    string expected;
    seen = {ret_stream, ret_requester};
    expected = "";
    foreach (ret.owners[index]) begin
      if (ret.owners[index] === seen) begin
        ret.owners = {seen};
        return;
      end
      expected = {expected, $sformatf(" %h/%h", ret.owners[index][REQUESTER_W +: STREAM_W], ret.owners[index][REQUESTER_W-1:0])};
    end
    fail($sformatf("%s: stream/requester %h/%h, expected one of%s", name, ret_stream, ret_requester, expected));
  endfunction

  function automatic void check_beat(return_c ret, int beat);
    string name;
    name = $sformatf("line %h lane %0d id %0d beat %0d", ret.line, ret.lane, ret.id, beat);
    if (!(ret_data === ret.data[beat * BEAT_W +: BEAT_W])) fail($sformatf("%s: data differs", name));
    check_owner(ret, name);
    if (!(ret_dir === ret.dir)) fail($sformatf("%s: dir %0d, expected %0d", name, ret_dir, ret.dir));
    if (!(ret_err === ret.err)) fail($sformatf("%s: err %b, expected %b", name, ret_err, ret.err));
    case (ret.stale)
      STALE_NONE: if (!(ret_stale === 1'b0)) fail($sformatf("%s: stale set", name));
      STALE_BOTH: if (!(ret_stale === 1'b1)) fail($sformatf("%s: stale clear, a writeback hit the entry before the return", name));
      default: begin
        if (!(ret_stale !== 1'bx)) fail($sformatf("%s: stale unknown", name));
        if (beat == 1) begin
          if (!(!(beat_stale0 && !ret_stale))) fail($sformatf("%s: stale on beat 0 only", name));
        end
      end
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Controller model
  // ------------------------------------------------------------------

  function automatic void controller_request(logic [LINE_ADDR_W-1:0] line, logic [TAG_W-1:0] tag);
    read_t read;
    check(credits_owed < MC_CREDITS, "controller request without a credit");
    if (!(!tag_out[tag])) fail($sformatf("controller request for tag %h, whose read is still out", tag));
    credits_owed++;
    tag_out[tag] = 1'b1;
    line_by_tag[tag] = line;
    read.tag = tag;
    read.line = line;
    read.due = cycle + longint'(read_latency) + (read_latency_spread > 0 ? longint'($urandom_range(read_latency_spread, 0)) : 0);
    read.serial = read_serial++;
    reads_pending.push_back(read);
    credits_due.push_back(cycle + longint'(credit_delay));
  endfunction

  // controller inputs of the current cycle
  function automatic void controller_drive();
    int pick;
    read_t read;
    read_effect_t effect;
    logic [DIR_W-1:0] dir;
    bit err;

    mc_req_credit = 1'b0;
    mc_rd_valid = 1'b0;
    mc_rd_tag = '0;
    mc_rd_dir = '0;
    mc_rd_err = 1'b0;

    if (!mrst_n) begin
      controller_reset();
      return;
    end

    // credits
    if (inject_extra_credit) begin
      mc_req_credit = 1'b1;
      inject_extra_credit = 1'b0;
      model_credit_overflows++;
    end
    else if (!credits_held && credits_due.size() > 0 && credits_due[0] <= cycle) begin
      void'(credits_due.pop_front());
      credits_owed--;
      mc_req_credit = 1'b1;
    end

    // read data for a tag that is not out
    if (inject_bogus_read) begin
      inject_bogus_read = 1'b0;
      check(!tag_out[inject_bogus_tag], "bogus read tag is out");
      mc_rd_valid = 1'b1;
      mc_rd_tag = inject_bogus_tag;
      mc_rd_dir = 2'd1;
      mc_rd_data = make_data(99999, 46'd0);
      effect.due = cycle + READ_LAG_MAX;
      effect.tag = inject_bogus_tag;
      effect.dir = 2'd1;
      effect.err = 1'b0;
      effect.data = mc_rd_data;
      effect.sent = cycle;
      read_effects.push_back(effect);
      return;
    end

    // read data, earliest due first
    pick = -1;
    foreach (reads_pending[index]) begin
      if (reads_pending[index].due <= cycle && !hold_line.exists(reads_pending[index].line) && (pick < 0 || reads_pending[index].due < reads_pending[pick].due)) begin
        pick = index;
      end
    end
    if (pick < 0) begin
      return;
    end
    read = reads_pending[pick];
    reads_pending.delete(pick);
    check(tag_out[read.tag], "controller sends data for a tag that is not out");
    tag_out[read.tag] = 1'b0;
    dir = DIR_W'($urandom_range(3, 0));
    err = error_line.exists(read.line);
    mc_rd_valid = 1'b1;
    mc_rd_tag = read.tag;
    mc_rd_dir = dir;
    mc_rd_err = err;
    mc_rd_data = make_data(read.serial, read.line);
    data_sent_cycle[read.line] = cycle;
    if (trace) begin
      $display("cycle %0d: read data tag %h line %h err %b", cycle, read.tag, read.line, err);
    end

    // model learns of the data now, applies it later
    effect.due = cycle + READ_LAG_MAX;
    effect.tag = read.tag;
    effect.dir = dir;
    effect.err = err;
    effect.data = mc_rd_data;
    effect.sent = cycle;
    read_effects.push_back(effect);
    begin
      entry_c entry;
      entry = find_entry_index(int'(read.tag[ENTRY_W +: SLICE_W]), int'(read.tag[ENTRY_W-1:0]));
      if (entry != null) begin
        entry.read_sent_cycle = cycle;
        entry.read_sent_err = err;
        if (entry.state == S_DROPPED) begin
          entry.free_from = cycle + READ_LAG_MIN;
        end
        if (err && entry.state == S_WAIT) begin
          entry.free_from = cycle + READ_LAG_MIN;
        end
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Lane drivers: inputs of the current cycle and their handshakes
  // ------------------------------------------------------------------

  function automatic void drive_lanes();
    hint_c hint;
    demand_c demand;
    snoop_c snoop;
    int hints_to_slice [SLICES];
    for (int slice = 0; slice < SLICES; slice++) begin
      hints_to_slice[slice] = 0;
    end
    if (mrst_at_edge && hint_ready !== '1) begin
      hint_contention_cycle = cycle;
    end
    for (int lane = 0; lane < LANES; lane++) begin

      // hints
      hint_valid[lane] = hint_queue[lane].size() > 0;
      hint_flit[lane * FLIT_W +: FLIT_W] = hint_queue[lane].size() > 0 ? hint_queue[lane][0] : '0;
      if (hint_valid[lane] && hint_ready[lane] === 1'b1) begin
        hint = new();
        hint.flit = hint_queue[lane].pop_front();
        hint.accept_cycle = cycle;
        hint.lane = lane;
        hints_in_flight.push_back(hint);
        if (trace) begin
          $display("cycle %0d: hint lane %0d line %h slice %0d", cycle, lane, hint.flit[LINE_ADDR_W-1:0], home_slice(hint.flit[LINE_ADDR_W-1:0]));
        end
        count_hints++;
        hints_to_slice[home_slice(hint.flit[LINE_ADDR_W-1:0])]++;
        if (hints_to_slice[home_slice(hint.flit[LINE_ADDR_W-1:0])] > 1) begin
          hint_contention_cycle = cycle;
        end
        model_hints_accepted++;
      end

      // snoops
      snp_valid[lane] = snoop_queue[lane].size() > 0;
      snp_addr[lane * LINE_ADDR_W +: LINE_ADDR_W] = snoop_queue[lane].size() > 0 ? snoop_queue[lane][0][LINE_ADDR_W-1:0] : '0;
      snp_wb[lane] = snoop_queue[lane].size() > 0 ? snoop_queue[lane][0][LINE_ADDR_W] : 1'b0;
      if (snp_valid[lane] && snp_ready[lane] === 1'b1) begin
        snoop = new();
        snoop.line = snoop_queue[lane][0][LINE_ADDR_W-1:0];
        snoop.wb = snoop_queue[lane][0][LINE_ADDR_W];
        snoop.accept_cycle = cycle;
        void'(snoop_queue[lane].pop_front());
        snoops_out[home_slice(snoop.line)].push_back(snoop);
        if (trace) begin
          $display("cycle %0d: snoop lane %0d line %h wb %b", cycle, lane, snoop.line, snoop.wb);
        end
        count_snoops++;
      end

      // demands
      dmd_valid[lane] = demand_queue[lane].size() > 0;
      dmd_addr[lane * LINE_ADDR_W +: LINE_ADDR_W] = demand_queue[lane].size() > 0 ? demand_queue[lane][0] : '0;
      dmd_id[lane * DMD_ID_W +: DMD_ID_W] = DMD_ID_W'(demand_id_next[lane]);
      if (dmd_valid[lane] && dmd_ready[lane] === 1'b1) begin
        demand = new();
        demand.line = demand_queue[lane].pop_front();
        demand.id = demand_id_next[lane];
        demand.lane = lane;
        demand.slice = home_slice(demand.line);
        demand.accept_cycle = cycle;
        demands_out[lane].push_back(demand);
        demand_accept_cycle[demand.line] = cycle;
        if (trace) begin
          $display("cycle %0d: demand lane %0d id %0d line %h", cycle, lane, demand.id, demand.line);
        end
        demand_id_next[lane] = (demand_id_next[lane] + 1) % 256;
        count_demands++;
      end
    end
  endfunction

  // return port ready of the current cycle, set before its beat is judged
  function automatic void drive_return_ready();
    if (ret_ready_hold) begin
      ret_ready = 1'b0;
    end
    else begin
      ret_ready = $urandom_range(99, 0) < ret_ready_percent;
    end
  endfunction

  // ------------------------------------------------------------------
  // One mclk cycle: sample at the falling edge, drive for the next rising edge
  // ------------------------------------------------------------------

  bit background;
  bit [SLICES-1:0] background_active;
  longint background_slot;

  // full-rate traffic state
  logic [LINE_ADDR_W-1:0] recent_line [SLICES];
  bit recent_valid [SLICES];
  logic [LINE_ADDR_W-1:0] ready_lines [$];
  logic [LINE_ADDR_W-1:0] waiting_lines [$];
  int next_row [SLICES];

  task automatic background_start(bit [SLICES-1:0] active);
    for (int slice = 0; slice < SLICES; slice++) begin
      recent_valid[slice] = 1'b0;
      next_row[slice] = 0;
    end
    ready_lines.delete();
    waiting_lines.delete();
    background_active = active;
    background_slot = 0;
    background = 1'b1;
  endtask

  function automatic void background_cycle();
    full_rate_cycle(background_active, background_slot);
    background_slot++;
  endfunction

  task automatic background_stop();
    background = 1'b0;
  endtask

  // the model and the environment work once a cycle, in this block alone
  event cycle_done;
  bit bench_running;

  always @(negedge mclk) begin
    if (bench_running) begin
      if (background && mrst_n) begin
        background_cycle();
      end
      cycle++;
      if (!mrst_at_edge && !mrst_low_previous) begin
        mrst_low_cycle = cycle;
        mrst_seen_low = 1'b1;
      end
      drive_return_ready();
      observe();
      model_cycle();
      drive_lanes();
      controller_drive();
      if (!mrst_at_edge) begin
        mrst_seen_low = 1'b1;
        model_reset();
      end
      mrst_low_previous = !mrst_at_edge;
      ->cycle_done;
    end
  end

  task automatic step();
    @(cycle_done);
  endtask

  task automatic release_line(logic [LINE_ADDR_W-1:0] line);
    hold_line.delete(line);
  endtask

  task automatic steps(int count);
    repeat (count) begin
      step();
    end
  endtask

  // ------------------------------------------------------------------
  // Register port master (rclk domain)
  // ------------------------------------------------------------------

  bit reg_start;
  bit reg_busy;
  bit reg_done;
  bit reg_command_write;
  logic [7:0] reg_command_addr;
  logic [31:0] reg_command_wdata;
  logic [31:0] reg_result;
  int rrst_low_edges;
  // Start as high, so that an acknowledge that is high from power-up is not taken for one that rose.
  bit reg_ack_previous = 1'b1;
  bit mrst_n_rclk;
  bit rclk_reset_acted;
  bit reg_open_at_mrst;

  // An access open when mrst_n falls may be served before the reset acts, so its acknowledge
  // may rise while mrst_n is low; an access that starts while mrst_n is low may not.
  always @(negedge mrst_n) begin
    reg_open_at_mrst = reg_req === 1'b1;
  end

  always @(posedge reg_req) begin
    reg_open_at_mrst = 1'b0;
  end

  // rrst_n as the design samples it
  always @(posedge rclk) begin
    rrst_low_edges = rrst_n ? 0 : rrst_low_edges + 1;
  end

  always @(negedge rclk) begin
    // reg_ack low in reset
    if (rrst_low_edges > ACK_FALL_CYCLES) begin
      rclk_reset_acted = 1'b1;
      if (!(reg_ack === 1'b0)) fail($sformatf("reg_ack high %0d rclk cycles after rrst_n was sampled low", rrst_low_edges));
    end
    // A netlist starts from a random state, so reg_ack is judged only once the rclk reset has acted.
    if (rclk_reset_acted && !mrst_n_rclk && !reg_ack_previous && !reg_open_at_mrst) begin
      check(reg_ack !== 1'b1, "reg_ack rose while mrst_n is low");
    end
    mrst_n_rclk = mrst_n;
    reg_ack_previous = reg_ack === 1'b1;
  end

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    reg_busy = 1'b0;
    reg_done = 1'b0;
    forever begin
      @(negedge rclk);
      if (reg_start && !reg_busy) begin
        int wait_count;
        reg_start = 1'b0;
        reg_busy = 1'b1;
        reg_write = reg_command_write;
        reg_addr = reg_command_addr;
        reg_wdata = reg_command_wdata;
        reg_req = 1'b1;
        wait_count = 0;
        while (reg_ack !== 1'b1) begin
          @(negedge rclk);
          wait_count++;
          if (!(wait_count < 400)) fail($sformatf("no reg_ack for address %h", reg_command_addr));
        end
        reg_result = reg_rdata;
        reg_req = 1'b0;
        wait_count = 0;
        while (reg_ack !== 1'b0) begin
          @(negedge rclk);
          wait_count++;
          if (!(wait_count < 400)) fail($sformatf("reg_ack stays high for address %h", reg_command_addr));
        end
        reg_busy = 1'b0;
        reg_done = 1'b1;
      end
    end
  end

  task automatic reg_access(bit write, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    reg_command_write = write;
    reg_command_addr = addr;
    reg_command_wdata = wdata;
    reg_done = 1'b0;
    reg_start = 1'b1;
    while (!reg_done) begin
      step();
    end
    reg_done = 1'b0;
    rdata = reg_result;
  endtask

  task automatic reg_write_word(logic [7:0] addr, logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
    if (addr == 8'h00) begin
      model_hint_enable = wdata[0];
    end
    if (addr == 8'h04) begin
      model_timeout_old = model_timeout;
      model_timeout = int'(wdata[7:0]);
      model_timeout_change = cycle;
    end
  endtask

  task automatic reg_read_word(logic [7:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, 32'd0, rdata);
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_read_word(addr, value);
    if (!(value === expected)) fail($sformatf("register %s (%h) reads %h, expected %h", name, addr, value, expected));
    $display("cycle %0d: register %s = %0d", cycle, name, value);
  endtask

  // ------------------------------------------------------------------
  // Requests
  // ------------------------------------------------------------------

  function automatic void push_hint(int lane, logic [LINE_ADDR_W-1:0] line);
    logic [FLIT_W-1:0] flit;
    flit[LINE_ADDR_W-1:0] = line;
    flit[LINE_ADDR_W +: REQUESTER_W] = REQUESTER_W'($urandom);
    flit[LINE_ADDR_W + REQUESTER_W +: STREAM_W] = STREAM_W'($urandom);
    hint_queue[lane].push_back(flit);
  endfunction

  function automatic void push_demand(int lane, logic [LINE_ADDR_W-1:0] line);
    demand_queue[lane].push_back(line);
  endfunction

  function automatic void push_snoop(int lane, logic [LINE_ADDR_W-1:0] line, bit wb);
    snoop_queue[lane].push_back({wb, line});
  endfunction

  function automatic bit lanes_empty();
    for (int lane = 0; lane < LANES; lane++) begin
      if (hint_queue[lane].size() > 0 || snoop_queue[lane].size() > 0 || demand_queue[lane].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit all_settled();
    if (!lanes_empty() || hints_in_flight.size() > 0 || returns_out.size() > 0 || beat_line != null || reads_pending.size() > 0 || read_effects.size() > 0) begin
      return 1'b0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (demands_out[lane].size() > 0) begin
        return 1'b0;
      end
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      if (snoops_out[slice].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // run until everything sent has finished
  task automatic drain(int limit);
    int count;
    count = 0;
    while (!all_settled()) begin
      step();
      count++;
      if (!(count < limit)) fail($sformatf("traffic did not drain in %0d cycles (returns %0d, reads %0d)", limit, returns_out.size(), reads_pending.size()));
    end
    steps(8);
  endtask

  // state of one line in the model
  function automatic entry_c line_entry(logic [LINE_ADDR_W-1:0] line);
    return find_entry(home_slice(line), line);
  endfunction

  task automatic expect_state(logic [LINE_ADDR_W-1:0] line, state_t state, string what);
    entry_c entry;
    entry = line_entry(line);
    if (!(entry != null && entry.state == state)) fail($sformatf("%s: line %h not in the expected state", what, line));
  endtask

  // wait for a line's read data to take effect
  task automatic wait_filled(logic [LINE_ADDR_W-1:0] line, int limit);
    int count;
    count = 0;
    while (!(data_sent_cycle.exists(line) && cycle > data_sent_cycle[line] + READ_LAG_MAX + 1)) begin
      step();
      count++;
      if (!(count < limit)) fail($sformatf("line %h got no read data", line));
    end
  endtask

  function automatic bit read_issued(logic [LINE_ADDR_W-1:0] line);
    return read_issue_cycle.exists(line);
  endfunction

  // read out at the controller and due, so releasing it sends it in the next cycle
  function automatic bit read_due(logic [LINE_ADDR_W-1:0] line);
    foreach (reads_pending[index]) begin
      if (reads_pending[index].line == line) begin
        return reads_pending[index].due <= cycle;
      end
    end
    return 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // Address sources
  // ------------------------------------------------------------------

  line_source_c line_source;

  function automatic logic [LINE_ADDR_W-1:0] fresh_line(int slice, int row);
    return line_source.next(slice, row, 1'b0);
  endfunction

  // a line no hint ever names
  function automatic logic [LINE_ADDR_W-1:0] miss_line(int slice);
    return line_source.next(slice, $urandom_range(ROWS - 1, 0), 1'b1);
  endfunction

  // ------------------------------------------------------------------
  // Reset sequences
  // ------------------------------------------------------------------

  task automatic reset_all();
    mrst_n = 1'b0;
    rrst_n = 1'b0;
    model_reset();
    controller_reset();
    repeat (10) @(negedge mclk);
    bench_running = 1'b1;
    repeat (8) @(negedge rclk);
    rrst_n = 1'b1;
    mrst_n = 1'b1;
    steps(2);
    wait_ready(20);
  endtask

  task automatic wait_ready(int limit);
    int count;
    count = 0;
    while (!(hint_ready === '1 && dmd_ready === '1 && snp_ready === '1)) begin
      step();
      count++;
      check(count < limit, "readies did not rise after reset");
    end
  endtask

  // ------------------------------------------------------------------
  // Full-rate traffic over a set of slices
  // ------------------------------------------------------------------

  longint window_start;
  longint window_hints;
  longint window_demands;
  longint window_snoops;
  longint window_reads;
  longint window_beats;

  function automatic void shuffle_lanes(ref int order [LANES]);
    int pick;
    int keep;
    for (int index = 0; index < LANES; index++) begin
      order[index] = index;
    end
    for (int index = LANES - 1; index > 0; index--) begin
      pick = $urandom_range(index, 0);
      keep = order[index];
      order[index] = order[pick];
      order[pick] = keep;
    end
  endfunction

  // one cycle of requests; every active slice gets one hint, demand and snoop
  function automatic void full_rate_cycle(bit [SLICES-1:0] active, longint slot);
    int order [LANES];
    int lane;
    int hit_done;
    int drop_done;
    logic [LINE_ADDR_W-1:0] line;
    logic [LINE_ADDR_W-1:0] target;
    bit use_target;
    bit target_is_demand;

    // lines whose data has arrived
    while (waiting_lines.size() > 0 && data_sent_cycle.exists(waiting_lines[0]) && cycle > data_sent_cycle[waiting_lines[0]] + READ_LAG_MAX + 2) begin
      ready_lines.push_back(waiting_lines.pop_front());
    end

    // half a line a cycle demanded, the other half snooped away
    use_target = ready_lines.size() > 0;
    target = use_target ? ready_lines[0] : '0;
    target_is_demand = slot % 2 == 0;
    if (use_target) begin
      void'(ready_lines.pop_front());
    end

    shuffle_lanes(order);
    lane = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!active[slice]) begin
        continue;
      end

      // hint: one new line a cycle over all slices, repeats elsewhere
      if (slot % longint'(SLICES) == longint'(slice) || !recent_valid[slice]) begin
        line = fresh_line(slice, next_row[slice]);
        next_row[slice] = (next_row[slice] + 1) % ROWS;
        recent_line[slice] = line;
        recent_valid[slice] = 1'b1;
        waiting_lines.push_back(line);
      end
      else begin
        line = recent_line[slice];
      end
      push_hint(order[lane], line);

      // demand and snoop
      if (use_target && home_slice(target) == slice && target_is_demand) begin
        push_demand(order[lane], target);
      end
      else begin
        push_demand(order[lane], miss_line(slice));
      end
      if (use_target && home_slice(target) == slice && !target_is_demand) begin
        push_snoop(order[lane], target, 1'($urandom_range(1, 0)));
      end
      else begin
        push_snoop(order[lane], miss_line(slice), 1'($urandom_range(1, 0)));
      end
      lane++;
    end
  endfunction

  task automatic window_open();
    window_start = cycle;
    window_hints = count_hints;
    window_demands = count_demands;
    window_snoops = count_snoops;
    window_reads = count_reads;
    window_beats = count_beats;
  endtask

  function automatic real window_rate(longint now_count, longint start_count);
    return real'(now_count - start_count) / real'(cycle - window_start);
  endfunction

  task automatic run_full_rate(bit [SLICES-1:0] active, int warmup, int window);
    for (int slice = 0; slice < SLICES; slice++) begin
      recent_valid[slice] = 1'b0;
      next_row[slice] = 0;
    end
    ready_lines.delete();
    waiting_lines.delete();
    for (int index = 0; index < warmup + window; index++) begin
      if (index == warmup) begin
        window_open();
        worst_hit_latency = 0;
      end
      full_rate_cycle(active, longint'(index));
      step();
    end
  endtask

  // ------------------------------------------------------------------
  // Counter check against the model
  // ------------------------------------------------------------------

  // model count of a counter register; the port counters follow the slice events
  localparam int COUNT_HINTS = EVENTS;
  localparam int COUNT_READS = EVENTS + 1;
  localparam int COUNT_OVERFLOWS = EVENTS + 2;

  function automatic longint model_count(int counter);
    case (counter)
      COUNT_HINTS: return model_hints_accepted;
      COUNT_READS: return model_reads_issued;
      COUNT_OVERFLOWS: return model_credit_overflows;
      default: return model_events[counter];
    endcase
  endfunction

  // a counter read while traffic may still add to it lies between the counts before and after the access
  task automatic expect_count(logic [7:0] addr, int counter, string name);
    logic [31:0] value;
    longint count_before;
    count_before = model_count(counter);
    reg_read_word(addr, value);
    if (counter < EVENTS && model_inexact[counter]) begin
      $display("cycle %0d: register %s = %0d, not checked after an order the contract leaves free", cycle, name, value);
    end
    else begin
      if (!(longint'(value) >= count_before && longint'(value) <= model_count(counter))) fail($sformatf("register %s (%h) reads %0d, expected %0d to %0d", name, addr, value, count_before, model_count(counter)));
      $display("cycle %0d: register %s = %0d", cycle, name, value);
    end
  endtask

  task automatic check_counters(bit clear);
    logic [31:0] value;
    expect_count(8'h10, COUNT_HINTS, "HINTS_ACCEPTED");
    expect_count(8'h14, EV_HINT_REPEAT, "HINT_REPEATS");
    expect_count(8'h18, EV_HINT_LIVE, "HINT_LIVE");
    expect_count(8'h1C, EV_ALLOC, "ALLOCATIONS");
    expect_count(8'h20, EV_ALLOC_FULL, "ALLOC_FULL");
    expect_count(8'h24, EV_WBUF_DROP, "WBUF_DROPS");
    expect_count(8'h28, COUNT_READS, "READS_ISSUED");
    expect_count(8'h2C, EV_RD_DROP, "READ_DROPS");
    expect_count(8'h30, EV_DMD_HIT, "DEMAND_HITS");
    expect_count(8'h34, EV_DMD_MISS, "DEMAND_MISSES");
    expect_count(8'h38, EV_SNP_DROP, "SNOOP_DROPS");
    expect_count(8'h3C, EV_TIMEOUT, "TIMEOUTS");
    expect_count(8'h40, EV_STALE, "STALE_RETURNS");
    expect_count(8'h44, EV_RD_ERR, "READ_ERRORS");
    expect_count(8'h48, COUNT_OVERFLOWS, "CREDIT_OVERFLOWS");
    if (clear) begin
      for (int addr = 'h10; addr <= 'h48; addr += 4) begin
        reg_write_word(8'(addr), 32'hffff_ffff);
      end
      for (int index = 0; index < EVENTS; index++) begin
        model_events[index] = 0;
      end
      model_hints_accepted = 0;
      model_reads_issued = 0;
      model_credit_overflows = 0;
      model_inexact = '0;
      for (int addr = 'h10; addr <= 'h48; addr += 4) begin
        reg_expect(8'(addr), 32'd0, "cleared counter");
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  // ------------------------------------------------------------------
  // Run: full load
  // ------------------------------------------------------------------

  task automatic run_workload();
    real hints_rate;
    real demands_rate;
    real snoops_rate;
    real reads_rate;
    real beats_rate;
    run_full_rate(8'hff, 200, 1600);
    hints_rate = window_rate(count_hints, window_hints);
    demands_rate = window_rate(count_demands, window_demands);
    snoops_rate = window_rate(count_snoops, window_snoops);
    reads_rate = window_rate(count_reads, window_reads);
    beats_rate = window_rate(count_beats, window_beats);
    $display("FIGURE hints_per_cycle %0.3f", hints_rate);
    $display("FIGURE demands_per_cycle %0.3f", demands_rate);
    $display("FIGURE snoops_per_cycle %0.3f", snoops_rate);
    $display("FIGURE read_lines_per_cycle %0.3f", reads_rate);
    $display("FIGURE return_beats_per_cycle %0.3f", beats_rate);
    $display("FIGURE workload_hit_latency_cycles %0d", worst_hit_latency);
    drain(3000);
    check(hints_rate > 7.99 && demands_rate > 7.99 && snoops_rate > 7.99, "request lanes below eight a cycle at full load");
    check(reads_rate > 0.98 && beats_rate > 0.98, "read lines or return beats below one a cycle at full load");
    if (!(worst_hit_latency <= HIT_LATENCY)) fail($sformatf("hit latency %0d at full load", worst_hit_latency));
  endtask

  // ------------------------------------------------------------------
  // Run: two slices at full rate, six idle
  // ------------------------------------------------------------------

  task automatic run_quarter();
    run_full_rate(8'h03, 200, 1600);
    $display("FIGURE quarter_hints_per_cycle %0.3f", window_rate(count_hints, window_hints));
    $display("FIGURE quarter_demands_per_cycle %0.3f", window_rate(count_demands, window_demands));
    $display("FIGURE quarter_snoops_per_cycle %0.3f", window_rate(count_snoops, window_snoops));
    $display("FIGURE quarter_read_lines_per_cycle %0.3f", window_rate(count_reads, window_reads));
    $display("FIGURE quarter_return_beats_per_cycle %0.3f", window_rate(count_beats, window_beats));
    check(window_rate(count_hints, window_hints) > 1.99, "two slices below one hint a cycle each");
    drain(3000);
  endtask

  // ------------------------------------------------------------------
  // Run: no traffic, register port and timers alive
  // ------------------------------------------------------------------

  task automatic run_idle();
    logic [31:0] value;
    while (cycle < 1800) begin
      reg_expect(8'h04, 32'h40, "TIMEOUT");
      reg_write_word(8'h04, 32'h40);
      reg_expect(8'h08, 32'd16, "CREDITS");
      steps(60);
    end
    check(count_reads == 0 && count_beats == 0, "idle block issued reads or returns");
    check(hint_ready === '1 && dmd_ready === '1 && snp_ready === '1, "readies low in an idle block");
    check_counters(1'b0);
  endtask

  // ------------------------------------------------------------------
  // Run: uncontended latency and the first request into quiet slices
  // ------------------------------------------------------------------

  task automatic lone_hint(int lane, logic [LINE_ADDR_W-1:0] line);
    int count;
    push_hint(lane, line);
    count = 0;
    while (!read_issued(line)) begin
      step();
      count++;
      if (!(count < 40)) fail($sformatf("lone hint for line %h issued no early read", line));
    end
  endtask

  task automatic lone_demand(int lane, logic [LINE_ADDR_W-1:0] line);
    push_demand(lane, line);
    steps(14);
  endtask

  // Read data at mc_rd_* in cycle t of a demand is in the port register in cycle t + 1, reaches the
  // slice in t + 2 from its side register, and sits in the slice's read-data register in t + 3. The hit
  // is matched in cycle 3 and reads its line in cycle 4, so a fill at t = 1 is the only one that waits
  // at the read, and a second fill at t = 2 arrives while it waits and takes the port. That pair alone
  // gives beat 0 in cycle 8. Every other case must give cycle 7.
  localparam int SWEEP_FIRST = -3;
  localparam int SWEEP_LAST = 4;

  // one hit in every slice with one or two fills for other waiting entries at a fixed offset
  task automatic fill_sweep(int fills, int offset, int row_base);
    logic [LINE_ADDR_W-1:0] hit_line [SLICES];
    logic [LINE_ADDR_W-1:0] fill_line [SLICES][2];
    int expected;
    int latency;
    int count;
    string seen;

    // hint the hit line and the fill lines, holding the fills at the controller
    for (int slice = 0; slice < SLICES; slice++) begin
      hit_line[slice] = fresh_line(slice, row_base);
      push_hint(slice, hit_line[slice]);
      for (int index = 0; index < fills; index++) begin
        fill_line[slice][index] = fresh_line(slice, row_base + 1 + index);
        hold_line[fill_line[slice][index]] = 1'b1;
        push_hint(slice, fill_line[slice][index]);
      end
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      wait_filled(hit_line[slice], 300);
      for (int index = 0; index < fills; index++) begin
        count = 0;
        while (!read_due(fill_line[slice][index])) begin
          step();
          count++;
          if (!(count < 300)) fail($sformatf("fill line %h never became due at the controller", fill_line[slice][index]));
        end
      end
    end

    // hit each slice alone, its fills released around the demand
    expected = (fills == 2 && offset == 1) ? HIT_LATENCY + 1 : HIT_LATENCY;
    hit_timed = fills == 1;
    seen = "";
    for (int slice = 0; slice < SLICES; slice++) begin
      if (offset < 0) begin
        for (int index = 0; index < fills; index++) begin
          release_line(fill_line[slice][index]);
        end
        steps(-offset);
        push_demand($urandom_range(LANES - 1, 0), hit_line[slice]);
      end
      else begin
        push_demand($urandom_range(LANES - 1, 0), hit_line[slice]);
        steps(offset);
        for (int index = 0; index < fills; index++) begin
          release_line(fill_line[slice][index]);
        end
      end
      count = 0;
      while (!beat0_cycle.exists(hit_line[slice])) begin
        step();
        count++;
        if (!(count < 40)) fail($sformatf("slice %0d: hit line %h did not return", slice, hit_line[slice]));
      end
      steps(6);

      // the fills came at the intended offsets
      for (int index = 0; index < fills; index++) begin
        if (!(data_sent_cycle.exists(fill_line[slice][index]) && data_sent_cycle[fill_line[slice][index]] - demand_accept_cycle[hit_line[slice]] == longint'(offset) + longint'(index))) begin
          fail($sformatf("slice %0d: fill %0d not sent at offset %0d of the demand", slice, index, offset + index));
        end
      end
      latency = int'(beat0_cycle[hit_line[slice]] - demand_accept_cycle[hit_line[slice]]);
      if (!(latency == expected)) fail($sformatf("slice %0d: hit with %0d fills from offset %0d, beat 0 after %0d cycles, expected %0d", slice, fills, offset, latency, expected));
      seen = {seen, $sformatf(" %0d", latency)};
    end
    drain(200);
    if (fills == 1) begin
      $display("cycle %0d: one fill from offset %0d, beat 0 after%s cycles", cycle, offset, seen);
    end
    else begin
      $display("cycle %0d: two fills from offset %0d, beat 0 after%s cycles", cycle, offset, seen);
    end

    // demand the filled lines, which must return as filled
    hit_timed = 1'b0;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int index = 0; index < fills; index++) begin
        push_demand((slice + index) % LANES, fill_line[slice][index]);
        step();
      end
    end
    drain(300);
    hit_timed = 1'b1;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int index = 0; index < fills; index++) begin
        if (!(beat0_cycle.exists(fill_line[slice][index]))) fail($sformatf("slice %0d: filled line %h did not return", slice, fill_line[slice][index]));
      end
    end
  endtask

  task automatic run_latency();
    logic [LINE_ADDR_W-1:0] line_a [SLICES];
    logic [LINE_ADDR_W-1:0] line_z [SLICES];
    logic [LINE_ADDR_W-1:0] line_w [SLICES];
    logic [LINE_ADDR_W-1:0] line_v [SLICES];
    logic [LINE_ADDR_W-1:0] line_b [SLICES];
    int uncontended_hits;

    // every request of this run is alone on its slice, so responses and hits come at the pipeline's latency
    exact_latency = 1'b1;
    for (int slice = 0; slice < SLICES; slice++) begin
      line_a[slice] = fresh_line(slice, 10);
      line_z[slice] = fresh_line(slice, 20);
      line_w[slice] = fresh_line(slice, 30);
      line_v[slice] = fresh_line(slice, 40);
      line_b[slice] = fresh_line(slice, 50);
    end

    // first request after reset: a hint into slices 0 to 3, a demand into 4 to 7
    $display("cycle %0d: first requests after reset", cycle);
    for (int slice = 0; slice < 4; slice++) begin
      lone_hint(slice, line_a[slice]);
    end
    for (int slice = 4; slice < SLICES; slice++) begin
      lone_demand(slice, miss_line(slice));
      lone_hint(slice, line_a[slice]);
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      push_hint((slice + 1) % LANES, line_z[slice]);
      steps(3);
      push_hint((slice + 2) % LANES, line_w[slice]);
      steps(3);
      push_hint((slice + 3) % LANES, line_v[slice]);
      steps(3);
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      wait_filled(line_a[slice], 200);
      wait_filled(line_z[slice], 200);
      wait_filled(line_w[slice], 200);
      wait_filled(line_v[slice], 200);
    end

    // uncontended hits, then snoops followed by a demand
    $display("cycle %0d: uncontended hits", cycle);
    worst_hit_latency = 0;
    hit_latency_samples = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      lone_demand((slice + 5) % LANES, line_a[slice]);
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      push_snoop((slice + 2) % LANES, line_v[slice], 1'(slice % 2));
      steps(6);
      lone_demand((slice + 6) % LANES, line_v[slice]);
    end
    drain(400);

    // long idle, then the first snoop into slices 0 to 3 and the first demand into 4 to 7
    $display("cycle %0d: first requests after a long idle", cycle);
    steps(300);
    for (int slice = 0; slice < 4; slice++) begin
      push_snoop((slice + 4) % LANES, line_z[slice], 1'b1);
      steps(8);
      lone_demand((slice + 1) % LANES, line_z[slice]);
    end
    for (int slice = 4; slice < SLICES; slice++) begin
      lone_demand((slice + 1) % LANES, line_w[slice]);
      push_snoop((slice + 4) % LANES, line_z[slice], 1'b0);
      steps(8);
      lone_demand((slice + 2) % LANES, line_z[slice]);
    end
    for (int slice = 0; slice < 4; slice++) begin
      lone_demand((slice + 3) % LANES, line_w[slice]);
    end
    drain(400);

    // long idle, then a lone hint into each empty slice
    steps(300);
    $display("cycle %0d: lone hints after a long idle", cycle);
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!(entries[slice].size() == 0)) fail($sformatf("slice %0d not empty in the model", slice));
      lone_hint((slice + 7) % LANES, line_b[slice]);
      wait_filled(line_b[slice], 200);
      lone_demand(slice, line_b[slice]);
    end
    drain(400);

    // one fill, then two in consecutive cycles, at every offset around the hit
    $display("cycle %0d: fills for other entries around a hit", cycle);
    for (int fills = 1; fills <= 2; fills++) begin
      for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
        fill_sweep(fills, offset, 3 * (offset - SWEEP_FIRST) + 30 * fills);
      end
    end

    uncontended_hits = hit_latency_samples;
    $display("FIGURE hit_latency_cycles %0d", worst_hit_latency);
    if (!(uncontended_hits == (3 + SWEEP_LAST - SWEEP_FIRST + 1) * SLICES)) fail($sformatf("%0d uncontended hits measured, expected %0d", uncontended_hits, (3 + SWEEP_LAST - SWEEP_FIRST + 1) * SLICES));
    if (!(worst_hit_latency <= HIT_LATENCY)) fail($sformatf("uncontended hit latency %0d, limit %0d", worst_hit_latency, HIT_LATENCY));
    check_counters(1'b0);
  endtask

  // ------------------------------------------------------------------
  // Run: mrst_n alone in mid-traffic
  // ------------------------------------------------------------------

  task automatic run_mrst();
    logic [LINE_ADDR_W-1:0] old_hinted;
    logic [LINE_ADDR_W-1:0] old_filled;
    logic [31:0] value;
    int count;
    int first_lane;
    int fall_func;
    int rise_func;
    int fall_scan;
    int rise_scan;
    bit last_lines [logic [LINE_ADDR_W-1:0]];

    reg_write_word(8'h04, 32'h80);
    reg_expect(8'h04, 32'h80, "TIMEOUT");

    // traffic, then reset in its middle
    for (int slice = 0; slice < SLICES; slice++) begin
      recent_valid[slice] = 1'b0;
      next_row[slice] = 0;
    end
    ready_lines.delete();
    waiting_lines.delete();
    for (int index = 0; index < 300; index++) begin
      full_rate_cycle(8'hff, longint'(index));
      step();
      if (index >= 280) begin
        foreach (recent_line[slice]) begin
          last_lines[recent_line[slice]] = 1'b1;
        end
      end
    end
    check(ready_lines.size() > 0, "no filled line before the reset");
    old_filled = ready_lines[0];
    old_hinted = recent_line[home_slice(old_filled) == 0 ? 1 : 0];
    $display("cycle %0d: mrst_n low in mid-traffic", cycle);
    mrst_n = 1'b0;

    // requests go on while the readies may still be high; the reset cancels every one
    fall_func = 0;
    for (int index = 0; index < READY_FALL_CYCLES + 1; index++) begin
      full_rate_cycle(8'hff, 300 + longint'(index));
      step();
      foreach (recent_line[slice]) begin
        last_lines[recent_line[slice]] = 1'b1;
      end
      if (fall_func == 0 && hint_ready === '0 && dmd_ready === '0 && snp_ready === '0) begin
        fall_func = mrst_low_edges;
      end
    end

    // register read during the reset, acknowledged after it against reset values
    reg_command_write = 1'b0;
    reg_command_addr = 8'h04;
    reg_command_wdata = 32'd0;
    reg_done = 1'b0;
    reg_start = 1'b1;
    steps(8);

    // the environment keeps its requests; the first after the reset are these
    for (int lane = 0; lane < LANES; lane++) begin
      hint_queue[lane].delete();
      demand_queue[lane].delete();
      snoop_queue[lane].delete();
    end
    first_lane = 3;
    push_hint(first_lane, old_hinted);
    push_demand(first_lane, old_filled);
    push_snoop(first_lane, miss_line(2), 1'b1);
    mrst_n = 1'b1;
    $display("cycle %0d: mrst_n released", cycle);

    // first accepted in the first cycle with ready
    count = 0;
    rise_func = 0;
    while (hint_queue[first_lane].size() > 0 || demand_queue[first_lane].size() > 0 || snoop_queue[first_lane].size() > 0) begin
      step();
      count++;
      if (rise_func == 0 && hint_ready === '1 && dmd_ready === '1 && snp_ready === '1) begin
        rise_func = mrst_high_edges;
      end
      if (!(count <= READY_RISE_CYCLES)) fail($sformatf("no request accepted %0d cycles after mrst_n rose", count));
    end
    $display("cycle %0d: readies fell %0d and rose %0d cycles after mrst_n was sampled", cycle, fall_func, rise_func);
    $display("cycle %0d: first requests accepted %0d cycles after the release", cycle, count);
    while (!reg_done) begin
      step();
    end
    reg_done = 1'b0;
    if (!(reg_result === 32'h40)) fail($sformatf("TIMEOUT read during the reset returned %h, expected the reset value 40", reg_result));
    model_timeout = 'h40;
    model_timeout_old = 'h40;

    // the old line allocates again in entry 0 of its slice
    count = 0;
    while (!read_issued(old_hinted)) begin
      step();
      count++;
      check(count < 40, "hint after mrst_n issued no early read");
    end
    if (!(read_tag_of[old_hinted][ENTRY_W-1:0] == 0)) fail($sformatf("first allocation after mrst_n used entry %0d", read_tag_of[old_hinted][ENTRY_W-1:0]));

    // the reset clears every history row, so the last lines hinted before it allocate again
    last_lines.delete(old_hinted);
    foreach (last_lines[line]) begin
      push_hint(home_slice(line), line);
    end
    steps(60);
    foreach (last_lines[line]) begin
      if (!(read_issued(line))) fail($sformatf("line %h hinted before mrst_n did not allocate again after it", line));
    end
    drain(400);
    reg_expect(8'h08, 32'd16, "CREDITS");
    check_counters(1'b0);

    // traffic again
    run_full_rate(8'hff, 100, 300);
    drain(3000);

    // scan mode takes the reset synchronizer out of the path, two cycles each way
    $display("cycle %0d: mrst_n in scan mode", cycle);
    scan_mode = 1'b1;
    step();
    mrst_n = 1'b0;
    fall_scan = 0;
    while (fall_scan == 0) begin
      step();
      if (hint_ready === '0 && dmd_ready === '0 && snp_ready === '0) begin
        fall_scan = mrst_low_edges;
      end
      check(mrst_low_edges < 10, "readies did not fall in scan mode");
    end
    steps(6);
    mrst_n = 1'b1;
    rise_scan = 0;
    while (rise_scan == 0) begin
      step();
      if (hint_ready === '1 && dmd_ready === '1 && snp_ready === '1) begin
        rise_scan = mrst_high_edges;
      end
      check(mrst_high_edges < 10, "readies did not rise in scan mode");
    end
    scan_mode = 1'b0;
    $display("cycle %0d: in scan mode the readies fell %0d and rose %0d cycles after mrst_n was sampled", cycle, fall_scan, rise_scan);
    if (!(fall_scan + 2 <= fall_func && rise_scan + 2 <= rise_func)) fail($sformatf("scan mode does not bypass the reset synchronizer (fall %0d, rise %0d)", fall_scan, rise_scan));
    lone_hint(0, fresh_line(0, 5));
    drain(400);
  endtask

  // ------------------------------------------------------------------
  // Run: rrst_n alone in mid-traffic
  // ------------------------------------------------------------------

  task automatic run_rrst();
    logic [31:0] value;
    background_start(8'hff);
    reg_write_word(8'h04, 32'h55);
    reg_expect(8'h04, 32'h55, "TIMEOUT");
    reg_expect(8'h00, 32'h1, "CONTROL");

    // a write held across the reset
    reg_command_write = 1'b1;
    reg_command_addr = 8'h04;
    reg_command_wdata = 32'h66;
    reg_done = 1'b0;
    reg_start = 1'b1;
    while (reg_req !== 1'b1) begin
      step();
    end
    steps(12);
    $display("cycle %0d: rrst_n low with a write in flight", cycle);
    rrst_n = 1'b0;
    steps(75);
    rrst_n = 1'b1;
    $display("cycle %0d: rrst_n released", cycle);
    while (!reg_done) begin
      step();
    end
    reg_done = 1'b0;
    model_timeout_old = model_timeout;
    model_timeout = 'h66;
    model_timeout_change = cycle;
    reg_expect(8'h04, 32'h66, "TIMEOUT");

    // reset with no access, then one in the first cycle after it
    steps(30);
    rrst_n = 1'b0;
    steps(75);
    reg_command_write = 1'b0;
    reg_command_addr = 8'h04;
    reg_done = 1'b0;
    reg_start = 1'b1;
    rrst_n = 1'b1;
    while (!reg_done) begin
      step();
    end
    reg_done = 1'b0;
    if (!(reg_result === 32'h66)) fail($sformatf("TIMEOUT read right after rrst_n returned %h", reg_result));
    reg_expect(8'h00, 32'h1, "CONTROL");

    // reset while reg_ack is high, which must fall within the synchronizer's cycles
    reg_command_write = 1'b0;
    reg_command_addr = 8'h04;
    reg_done = 1'b0;
    reg_start = 1'b1;
    while (reg_ack !== 1'b1) begin
      step();
    end
    $display("cycle %0d: rrst_n low with reg_ack high", cycle);
    rrst_n = 1'b0;
    steps(75);
    check(reg_ack === 1'b0, "reg_ack still high in the register-port reset");
    rrst_n = 1'b1;
    while (!reg_done) begin
      step();
    end
    reg_done = 1'b0;
    if (!(reg_result === 32'h66)) fail($sformatf("TIMEOUT read across rrst_n returned %h", reg_result));
    reg_expect(8'h04, 32'h66, "TIMEOUT");
    check(count_hints > 0, "no traffic");
    background_stop();
    drain(3000);
  endtask

  // ------------------------------------------------------------------
  // Run: ordering of snoops, writebacks and demands
  // ------------------------------------------------------------------

  // hint lines and wait until their data is in
  task automatic fill_lines(logic [LINE_ADDR_W-1:0] lines [$]);
    foreach (lines[index]) begin
      push_hint(index % LANES, lines[index]);
      if (index % LANES == LANES - 1) begin
        step();
      end
    end
    foreach (lines[index]) begin
      wait_filled(lines[index], 300);
    end
  endtask

  // hint a line and hold its read data at the controller
  task automatic hint_held(int lane, logic [LINE_ADDR_W-1:0] line);
    hold_line[line] = 1'b1;
    push_hint(lane, line);
    while (!read_issued(line)) begin
      step();
    end
    steps(2);
  endtask

  // four hints, snoops and demands on every lane, three of them to one slice, so every lane queue fills
  task automatic full_lanes();
    logic [LINE_ADDR_W-1:0] lines [$];
    $display("cycle %0d: every lane queue full", cycle);
    // the fourth request of each lane goes to another slice, so it waits behind a full queue
    for (int index = 0; index < 4 * LANES; index++) begin
      lines.push_back(fresh_line(index < 3 * LANES ? 2 : 5, 40 + index));
      push_hint(index % LANES, lines[index]);
    end
    foreach (lines[index]) begin
      wait_filled(lines[index], 400);
    end
    foreach (lines[index]) begin
      push_snoop(index % LANES, lines[index], 1'(index % 2));
    end
    drain(400);
    foreach (lines[index]) begin
      check(line_entry(lines[index]) == null, "snooped line still held");
      push_demand(index % LANES, lines[index]);
    end
    drain(400);
  endtask

  // directed cases in slice 0, which is empty after the reset
  task automatic slice_zero_cases();
    logic [LINE_ADDR_W-1:0] lines [$];
    logic [LINE_ADDR_W-1:0] row_line;
    logic [LINE_ADDR_W-1:0] first_line;
    logic [LINE_ADDR_W-1:0] second_line;
    logic [LINE_ADDR_W-1:0] demanded [$];
    int count;

    // fill entries 0 to 4 in order, then free them
    $display("cycle %0d: slice 0, the line of a freed entry 4 hinted again", cycle);
    for (int index = 0; index < 5; index++) begin
      lines.push_back(fresh_line(0, 20 + index));
      push_hint(0, lines[index]);
      step();
    end
    foreach (lines[index]) begin
      wait_filled(lines[index], 300);
      check(read_tag_of[lines[index]] == TAG_W'(index), "slice 0 did not allocate its lowest free entry");
    end
    foreach (lines[index]) begin
      push_snoop(0, lines[index], 1'b0);
      step();
    end
    drain(200);

    // Another line takes the history row first, so the hint must pass the live-entry compare and allocate.
    row_line = fresh_line(0, 24);
    push_hint(0, row_line);
    wait_filled(row_line, 300);
    data_sent_cycle.delete(lines[4]);
    read_issue_cycle.delete(lines[4]);
    push_hint(0, lines[4]);
    wait_filled(lines[4], 300);

    // snoop lines that freed entries still name
    push_snoop(1, lines[2], 1'b0);
    step();
    push_snoop(1, lines[3], 1'b1);
    drain(200);

    // two hints in consecutive cycles, the first hinted again after its entry is freed
    $display("cycle %0d: slice 0, a repeat of the first of two hints in consecutive cycles", cycle);
    first_line = fresh_line(0, 30);
    second_line = fresh_line(0, 31);
    push_hint(0, first_line);
    step();
    push_hint(0, second_line);
    wait_filled(first_line, 300);
    wait_filled(second_line, 300);
    push_snoop(2, first_line, 1'b0);
    drain(200);
    read_issue_cycle.delete(first_line);
    push_hint(0, first_line);
    drain(200);
    steps(20);
    check(!read_issued(first_line), "repeated hint issued an early read");

    // read data for a filled entry must leave its line as it was
    $display("cycle %0d: slice 0, read data for a filled entry, then a demand", cycle);
    inject_bogus_tag = read_tag_of[second_line];
    inject_bogus_read = 1'b1;
    steps(10);
    push_demand(3, second_line);
    drain(200);

    // free the lines still held
    push_snoop(2, row_line, 1'b0);
    step();
    push_snoop(2, lines[4], 1'b0);
    drain(200);

    // every entry demanded before its data, then written back
    $display("cycle %0d: slice 0, a writeback on every entry while it is demanded", cycle);
    for (int index = 0; index < ENTRIES; index++) begin
      demanded.push_back(fresh_line(0, 40 + index));
      hold_line[demanded[index]] = 1'b1;
      push_hint(0, demanded[index]);
      step();
    end
    count = 0;
    foreach (demanded[index]) begin
      while (!read_issued(demanded[index])) begin
        step();
        count++;
        if (!(count < 300)) fail($sformatf("line %h got no early read", demanded[index]));
      end
      check(read_tag_of[demanded[index]] == TAG_W'(index), "slice 0 did not allocate its lowest free entry");
    end
    foreach (demanded[index]) begin
      push_demand(index % LANES, demanded[index]);
    end
    count = 0;
    foreach (demanded[index]) begin
      while (!(line_entry(demanded[index]) != null && line_entry(demanded[index]).state == S_DEMANDED)) begin
        step();
        count++;
        if (!(count < 300)) fail($sformatf("line %h not demanded", demanded[index]));
      end
    end
    foreach (demanded[index]) begin
      push_snoop(index % LANES, demanded[index], 1'b1);
    end
    while (!lanes_empty() || snoops_out[0].size() > 0) begin
      step();
    end
    steps(8);
    foreach (demanded[index]) begin
      release_line(demanded[index]);
    end
    drain(600);

    // every counter exact after these cases
    check_counters(1'b1);
  endtask

  // Snoops for one slice that wait for no demand are steered one a cycle, and a demand that waits only for
  // them is steered in the cycle of the last one, matched right after it (doc/specification.rst, Pipeline).
  // First k snoops for one slice and a demand for a filled line of it, all in one cycle, into a quiet slice:
  // the snoops go in cycles 1 to k, the demand with the last, so its hit response comes in cycle 4 + k.
  task automatic snoops_then_demand_timing();
    logic [LINE_ADDR_W-1:0] lines [$];
    logic [LINE_ADDR_W-1:0] target;
    int slice;
    longint accept;
    $display("cycle %0d: demands held by 1 to %0d snoops accepted in their cycle, exact response cycle", cycle, LANES);
    for (int count = 1; count <= LANES; count++) begin
      slice = (count + 1) % SLICES;
      target = fresh_line(slice, 59 + count);
      lines = {target};
      fill_lines(lines);
      drain(200);
      for (int lane = 0; lane < count; lane++) begin
        push_snoop(lane, miss_line(slice), 1'(lane % 2));
      end
      push_demand(count % LANES, target);
      expected_rsp_lag[target] = RSP_LAG + longint'(count) - 1;
      accept = cycle + 1;
      step();
      check(demand_accept_cycle.exists(target) && demand_accept_cycle[target] == accept, "held demand not accepted in the planned cycle");
      check(snoops_out[slice].size() == count && snoops_out[slice][count - 1].accept_cycle == accept, "snoops not accepted in the demand's cycle");
      drain(200);
      check(!expected_rsp_lag.exists(target), "held demand got no response");
    end
  endtask

  // Then eight snoops for one slice in one cycle, eight snoops for a filled line of it in the next cycle with a
  // demand for that line: the demand waits for all sixteen, so it misses, and goes with the last snoop in
  // cycle 16 of the first, 19 cycles after its own acceptance.
  task automatic snoop_waves_then_demand();
    logic [LINE_ADDR_W-1:0] lines [$];
    logic [LINE_ADDR_W-1:0] target;
    int slice;
    longint accept;
    slice = 4;
    $display("cycle %0d: two waves of eight snoops to slice %0d, a demand with the second", cycle, slice);
    target = fresh_line(slice, 69);
    lines = {target};
    fill_lines(lines);
    drain(200);
    for (int lane = 0; lane < LANES; lane++) begin
      push_snoop(lane, miss_line(slice), 1'(lane % 2));
    end
    accept = cycle + 1;
    step();
    check(snoops_out[slice].size() == LANES && snoops_out[slice][LANES - 1].accept_cycle == accept, "first wave not accepted in one cycle");
    for (int lane = 0; lane < LANES; lane++) begin
      push_snoop(lane, target, 1'(lane % 2));
    end
    push_demand(3, target);
    expected_rsp_lag[target] = RSP_LAG + 2 * LANES - 2;
    step();
    check(demand_accept_cycle.exists(target) && demand_accept_cycle[target] == accept + 1, "demand not accepted with the second wave");
    check(snoops_out[slice].size() == 2 * LANES && snoops_out[slice][2 * LANES - 1].accept_cycle == accept + 1, "second wave not accepted in the next cycle");
    drain(200);
    check(!expected_rsp_lag.exists(target), "held demand got no response");
    check(line_entry(target) == null, "snooped line still held");
  endtask

  task automatic run_order();
    logic [LINE_ADDR_W-1:0] lines [$];
    logic [LINE_ADDR_W-1:0] x_line;
    logic [LINE_ADDR_W-1:0] y_line;
    logic [LINE_ADDR_W-1:0] y2_line;
    logic [LINE_ADDR_W-1:0] d_line;
    logic [LINE_ADDR_W-1:0] q_line;
    logic [LINE_ADDR_W-1:0] r_line;
    logic [LINE_ADDR_W-1:0] c_line [4];

    strict_stale = 1'b1;
    slice_zero_cases();

    // three snoops to slice 3 in one cycle, the last a writeback of a filled line, a demand one cycle later
    $display("cycle %0d: three snoops to one slice, demand one cycle later", cycle);
    x_line = fresh_line(3, 1);
    lines = {x_line};
    fill_lines(lines);
    push_snoop(0, miss_line(3), 1'b0);
    push_snoop(1, miss_line(3), 1'b1);
    push_snoop(5, x_line, 1'b1);
    step();
    push_demand(2, x_line);
    drain(200);
    check(line_entry(x_line) == null, "written-back line still held");

    // the same with the demand in the snoops' cycle and contending demands
    x_line = fresh_line(3, 2);
    lines = {x_line, fresh_line(3, 3), fresh_line(3, 4)};
    fill_lines(lines);
    push_snoop(0, miss_line(3), 1'b0);
    push_snoop(1, lines[1], 1'b0);
    push_snoop(5, x_line, 1'b1);
    push_demand(4, x_line);
    push_demand(6, lines[2]);
    push_demand(7, lines[1]);
    step();
    push_demand(2, lines[2]);
    drain(200);

    // demands held in steering only by snoops: exact response cycle and order
    snoops_then_demand_timing();
    snoop_waves_then_demand();

    // snoop and demand to one line in one cycle on different lanes
    $display("cycle %0d: snoop, writeback and demands to one line", cycle);
    y_line = fresh_line(5, 5);
    y2_line = fresh_line(5, 6);
    lines = {y_line, y2_line};
    fill_lines(lines);
    push_demand(0, y_line);
    push_snoop(7, y_line, 1'b0);
    steps(20);
    push_demand(3, y2_line);
    step();
    push_snoop(6, y2_line, 1'b1);
    push_demand(4, y2_line);
    drain(200);

    // demand then writeback in the next cycles on a filled line
    for (int gap = 0; gap < 4; gap++) begin
      c_line[gap] = fresh_line(gap + 1, 7 + gap);
    end
    lines = {c_line[0], c_line[1], c_line[2], c_line[3]};
    fill_lines(lines);
    for (int gap = 0; gap < 4; gap++) begin
      push_demand(gap, c_line[gap]);
      steps(gap);
      push_snoop(7 - gap, c_line[gap], 1'b1);
      steps(20);
    end
    drain(200);

    // writeback on a demanded entry
    $display("cycle %0d: writeback on a demanded entry", cycle);
    d_line = fresh_line(6, 11);
    hint_held(1, d_line);
    push_demand(2, d_line);
    steps(8);
    expect_state(d_line, S_DEMANDED, "demand before data");
    push_snoop(3, d_line, 1'b1);
    steps(8);
    release_line(d_line);
    drain(200);

    // snoop on a demanded entry, then the fill, behind a busy return port
    $display("cycle %0d: snoop on a demanded entry, then the fill", cycle);
    q_line = fresh_line(7, 12);
    hint_held(4, q_line);
    push_demand(5, q_line);
    steps(8);
    push_snoop(6, q_line, 1'b0);
    steps(8);
    expect_state(q_line, S_DEMANDED, "snoop on a demanded entry");
    ret_ready_hold = 1'b1;
    release_line(q_line);
    steps(30);
    ret_ready_hold = 1'b0;
    drain(200);

    // writeback on a returning entry held behind a busy return port
    $display("cycle %0d: writeback on a returning entry", cycle);
    r_line = fresh_line(0, 13);
    lines = {r_line};
    fill_lines(lines);
    ret_ready_hold = 1'b1;
    push_demand(1, r_line);
    steps(10);
    push_snoop(2, r_line, 1'b1);
    steps(20);
    ret_ready_hold = 1'b0;
    drain(200);

    // returns from several slices behind a stalling return port
    lines.delete();
    for (int slice = 0; slice < SLICES; slice++) begin
      lines.push_back(fresh_line(slice, 14));
      lines.push_back(fresh_line(slice, 15));
    end
    fill_lines(lines);
    ret_ready_percent = 30;
    foreach (lines[index]) begin
      push_demand(index % LANES, lines[index]);
    end
    drain(600);
    ret_ready_percent = 100;
    full_lanes();
    check_counters(1'b0);
  endtask

  // ------------------------------------------------------------------
  // Run: collisions on macros, history, credits and timeouts
  // ------------------------------------------------------------------

  // one hint a cycle into every slice, so line index and entry number agree
  task automatic fill_in_order(logic [LINE_ADDR_W-1:0] lines [SLICES][ENTRIES]);
    for (int index = 0; index < ENTRIES; index++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        push_hint(slice, lines[slice][index]);
      end
      step();
    end
    for (int index = 0; index < ENTRIES; index++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        wait_filled(lines[slice][index], 600);
      end
    end
  endtask

  // every entry of every slice: read errors on demanded entries, a long life, then timeouts
  task automatic every_entry();
    logic [LINE_ADDR_W-1:0] lines [SLICES][ENTRIES];
    logic [LINE_ADDR_W-1:0] all_lines [$];

    // demand before data with read errors; each line is demanded once before its hint
    $display("cycle %0d: every entry, demand before data with read errors", cycle);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int index = 0; index < ENTRIES; index++) begin
        lines[slice][index] = fresh_line(slice, index);
        hold_line[lines[slice][index]] = 1'b1;
        error_line[lines[slice][index]] = 1'b1;
      end
    end
    for (int index = 0; index < ENTRIES; index++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        push_demand(slice, lines[slice][index]);
      end
      step();
      for (int slice = 0; slice < SLICES; slice++) begin
        push_hint(slice, lines[slice][index]);
      end
      steps(5);
    end
    steps(20);
    for (int index = 0; index < ENTRIES; index++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        expect_state(lines[slice][index], S_WAIT, "allocation of every entry");
        push_demand(slice, lines[slice][index]);
      end
      step();
    end
    steps(20);
    for (int index = 0; index < ENTRIES; index++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        release_line(lines[slice][index]);
      end
    end
    drain(2000);

    // every entry filled; the last four live through 56 more allocations in their slice, which must not age them
    $display("cycle %0d: every entry, a long life and a hit", cycle);
    reg_write_word(8'h04, 32'h80);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int index = 0; index < ENTRIES; index++) begin
        lines[slice][index] = fresh_line(slice, 32 + index);
      end
    end
    fill_in_order(lines);
    for (int index = 0; index < ENTRIES - 4; index++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        push_demand(slice, lines[slice][index]);
      end
      step();
    end
    drain(2000);
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < ENTRIES - 4; index++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          lines[slice][index] = fresh_line(slice, 64 * (round + 1) + index);
          push_hint(slice, lines[slice][index]);
        end
        step();
      end
      steps(4);
      for (int index = 0; index < ENTRIES - 4; index++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          push_snoop(slice, lines[slice][index], 1'b0);
        end
        step();
      end
      drain(2000);
    end
    for (int index = ENTRIES - 4; index < ENTRIES; index++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        push_demand(slice, lines[slice][index]);
      end
      step();
    end
    drain(400);
    reg_write_word(8'h04, 32'h40);

    // every entry times out at six ticks
    $display("cycle %0d: every entry times out", cycle);
    reg_write_word(8'h04, 32'h6);
    all_lines.delete();
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int index = 0; index < ENTRIES; index++) begin
        lines[slice][index] = fresh_line(slice, 64 + index);
        all_lines.push_back(lines[slice][index]);
      end
    end
    fill_in_order(lines);
    steps(200);
    foreach (all_lines[index]) begin
      check(line_entry(all_lines[index]) == null, "model keeps a line past its timeout");
    end
    for (int index = 0; index < ENTRIES; index++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        push_demand(slice, lines[slice][index]);
      end
      step();
    end
    drain(400);
    reg_write_word(8'h04, 32'h40);
    expect_count(8'h3C, EV_TIMEOUT, "TIMEOUTS");
  endtask

  // early reads of the lines hinted again before the wrap to entry k
  function automatic bit all_issued(logic [LINE_ADDR_W-1:0] lines [SLICES][ENTRIES], int k);
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!read_issued(lines[slice][ENTRIES - 1]) || (k > 0 && !read_issued(lines[slice][k - 1]))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Return round robin on the wrap, in every slice at once with every entry holding a line: for
  // each entry k below 31, entry 31 is read, which leaves no entry above the one read last, then
  // the line of entry k is demanded, which only the wrap to the lowest ready entry can take. Before
  // each k, entry k - 1 and then entry 31 are hinted again (allocation takes the lowest free entry),
  // so every slice stays full. A line that is not returned fails drain within its limit.
  task automatic wrap_every_entry();
    logic [LINE_ADDR_W-1:0] lines [SLICES][ENTRIES];
    entry_c entry;
    int count;
    $display("cycle %0d: every entry taken on the wrap after entry %0d", cycle, ENTRIES - 1);
    reg_write_word(8'h04, 32'hFF);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int index = 0; index < ENTRIES; index++) begin
        lines[slice][index] = fresh_line(slice, index);
      end
    end
    fill_in_order(lines);
    for (int k = 0; k < ENTRIES - 1; k++) begin

      // entry 31 read
      for (int slice = 0; slice < SLICES; slice++) begin
        push_demand(slice, lines[slice][ENTRIES - 1]);
      end
      drain(200);

      // entry k - 1 and entry 31 hold new lines
      for (int slice = 0; slice < SLICES; slice++) begin
        if (k > 0) begin
          lines[slice][k - 1] = fresh_line(slice, ENTRIES + k - 1);
          push_hint(slice, lines[slice][k - 1]);
        end
        lines[slice][ENTRIES - 1] = fresh_line(slice, 2 * ENTRIES + k);
        push_hint(slice, lines[slice][ENTRIES - 1]);
      end
      count = 0;
      while (!all_issued(lines, k)) begin
        step();
        count++;
        if (!(count < 40)) fail($sformatf("wrap to entry %0d: new lines issued no early read", k));
      end

      // the line of entry k, taken on the wrap while the new lines fill
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int index = 0; index < ENTRIES; index++) begin
          entry = line_entry(lines[slice][index]);
          if (!(entry != null && entry.index == index && (entry.state == S_FILLED || (index != k && entry.state == S_WAIT)) && entry.certain && !timeout_possible(entry)))
            fail($sformatf("wrap to entry %0d: slice %0d line %h is not live in entry %0d", k, slice, lines[slice][index], index));
        end
        push_demand(slice, lines[slice][k]);
      end
      drain(200);
    end

    // every slice left empty
    for (int index = 0; index < ENTRIES; index++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (index != ENTRIES - 2) begin
          push_snoop(slice, lines[slice][index], 1'b0);
        end
      end
      step();
    end
    drain(400);
    for (int slice = 0; slice < SLICES; slice++) begin
      check(entries[slice].size() == 0, "wrap: model keeps a line after the snoops");
    end
    reg_write_word(8'h04, 32'h40);
  endtask

  // every demand sent and answered
  function automatic bit demands_answered();
    if (!lanes_empty()) begin
      return 1'b0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (demands_out[lane].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Return round robin on the wrap with several entries ready together, every slice holding a line in
  // each entry. First entry 31 with a lower one: entry 31 is read, then holds a new line demanded
  // before its data, and that data reaches the controller port at an offset from a demand on filled
  // entry 4 * slice, from -3 cycles in slice 0 to +4 in slice 7, so that in some slice both become
  // ready in one cycle while entry 31 is the one read last. Then entries 0 to 30 together: with the
  // return port held low, entry 31 of every slice is demanded, then entries 30 down to 0. The merge
  // queue takes two lines, so a slice's slot holds the line of entry 31, or that of entry 30 in a
  // slice whose entry 31 line went into the queue. When the port opens, no ready entry lies above
  // the one read last. In both cases the wrap must take the lowest ready entry alone; the lines then
  // leave in ascending entry order, which the model accepts as it accepts any order.
  task automatic wrap_all_ready();
    logic [LINE_ADDR_W-1:0] lines [SLICES][ENTRIES];
    entry_c entry;
    int count;
    int offset;
    $display("cycle %0d: entries ready together on the wrap", cycle);
    reg_write_word(8'h04, 32'hFF);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int index = 0; index < ENTRIES; index++) begin
        lines[slice][index] = fresh_line(slice, 96 + index);
      end
    end
    fill_in_order(lines);

    // entry 31 read last, then ready again together with entry 4 * slice
    for (int slice = 0; slice < SLICES; slice++) begin
      push_demand(slice, lines[slice][ENTRIES - 1]);
    end
    drain(200);
    for (int slice = 0; slice < SLICES; slice++) begin
      lines[slice][ENTRIES - 1] = fresh_line(slice, 64 + slice);
      hold_line[lines[slice][ENTRIES - 1]] = 1'b1;
      push_hint(slice, lines[slice][ENTRIES - 1]);
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      count = 0;
      while (!read_due(lines[slice][ENTRIES - 1])) begin
        step();
        count++;
        if (!(count < 100)) fail($sformatf("wrap with entry %0d ready: line %h never became due at the controller", ENTRIES - 1, lines[slice][ENTRIES - 1]));
      end
      push_demand((slice + 1) % LANES, lines[slice][ENTRIES - 1]);
    end
    steps(10);
    for (int slice = 0; slice < SLICES; slice++) begin
      entry = line_entry(lines[slice][ENTRIES - 1]);
      if (!(entry != null && entry.index == ENTRIES - 1 && entry.state == S_DEMANDED && entry.certain))
        fail($sformatf("wrap with entry %0d ready: slice %0d line %h is not demanded in entry %0d", ENTRIES - 1, slice, lines[slice][ENTRIES - 1], ENTRIES - 1));
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      offset = slice - 3;
      if (offset < 0) begin
        release_line(lines[slice][ENTRIES - 1]);
        steps(-offset);
        push_demand(slice, lines[slice][4 * slice]);
      end
      else begin
        push_demand(slice, lines[slice][4 * slice]);
        steps(offset);
        release_line(lines[slice][ENTRIES - 1]);
      end
      steps(12);
      if (!(data_sent_cycle.exists(lines[slice][ENTRIES - 1]) && data_sent_cycle[lines[slice][ENTRIES - 1]] - demand_accept_cycle[lines[slice][4 * slice]] == longint'(offset)))
        fail($sformatf("wrap with entry %0d ready: slice %0d fill not sent at offset %0d of the demand", ENTRIES - 1, slice, offset));
    end
    drain(200);

    // the two freed entries hold new lines again, the lower one first
    for (int slice = 0; slice < SLICES; slice++) begin
      lines[slice][4 * slice] = fresh_line(slice, 72 + slice);
      push_hint(slice, lines[slice][4 * slice]);
    end
    step();
    for (int slice = 0; slice < SLICES; slice++) begin
      lines[slice][ENTRIES - 1] = fresh_line(slice, 80 + slice);
      push_hint(slice, lines[slice][ENTRIES - 1]);
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      wait_filled(lines[slice][4 * slice], 200);
      wait_filled(lines[slice][ENTRIES - 1], 200);
    end

    // entries 0 to 30 ready together
    ret_ready_hold = 1'b1;
    for (int slice = 0; slice < SLICES; slice++) begin
      push_demand(slice, lines[slice][ENTRIES - 1]);
    end
    steps(20);
    for (int index = ENTRIES - 2; index >= 0; index--) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        push_demand(slice, lines[slice][index]);
      end
      step();
    end
    count = 0;
    while (!demands_answered()) begin
      step();
      count++;
      if (!(count < 200)) fail("wrap with entries ready together: demands got no response");
    end
    steps(8);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int index = 0; index < ENTRIES; index++) begin
        entry = line_entry(lines[slice][index]);
        if (!(entry != null && entry.index == index && entry.state == S_RETURNING && entry.certain))
          fail($sformatf("wrap with entries ready together: slice %0d line %h is not waiting to return from entry %0d", slice, lines[slice][index], index));
      end
    end
    ret_ready_hold = 1'b0;
    drain(1500);
    for (int slice = 0; slice < SLICES; slice++) begin
      check(entries[slice].size() == 0, "wrap with entries ready together: model keeps a line after the returns");
    end
    reg_write_word(8'h04, 32'h40);
  endtask

  // Two lines on one history row that differ in every other row bit: line B is line A inverted
  // except for one kept bit, which leaves the row the same. A fault in any row bit then puts them
  // on different rows, and A's second hint is taken for a repeat.
  function automatic logic [LINE_ADDR_W-1:0] row_partner(logic [LINE_ADDR_W-1:0] line, int kept_bit);
    logic [LINE_ADDR_W-1:0] partner;
    partner = ~line;
    partner[kept_bit] = line[kept_bit];
    partner[2:0] = 3'd0;
    partner[2:0] = 3'(home_slice(line)) ^ 3'(home_slice(partner));
    return partner;
  endfunction

  task automatic row_bits();
    logic [LINE_ADDR_W-1:0] line_a [SLICES];
    logic [LINE_ADDR_W-1:0] line_b [SLICES];
    logic [LINE_ADDR_W-1:0] lines [$];
    longint first_read [SLICES];
    int kept [2] = '{3, 10};
    foreach (kept[pass]) begin
      $display("cycle %0d: history rows, every row bit, bit %0d kept", cycle, kept[pass]);
      lines.delete();
      for (int slice = 0; slice < SLICES; slice++) begin
        line_a[slice] = fresh_line(slice, 100 + pass);
        line_b[slice] = row_partner(line_a[slice], kept[pass]);
        check(history_row(line_b[slice]) == history_row(line_a[slice]) && home_slice(line_b[slice]) == slice, "row partner off its row");
        lines.push_back(line_a[slice]);
      end
      fill_lines(lines);

      // A leaves the tracker, B takes the row, then A again right behind B must allocate
      for (int slice = 0; slice < SLICES; slice++) begin
        first_read[slice] = read_issue_cycle[line_a[slice]];
        push_snoop(slice, line_a[slice], 1'b0);
      end
      steps(8);
      for (int slice = 0; slice < SLICES; slice++) begin
        push_hint(slice, line_b[slice]);
      end
      step();
      for (int slice = 0; slice < SLICES; slice++) begin
        push_hint(slice, line_a[slice]);
      end
      steps(40);
      for (int slice = 0; slice < SLICES; slice++) begin
        if (!(read_issued(line_b[slice]) && read_issue_cycle[line_a[slice]] > first_read[slice])) fail($sformatf("slice %0d: hint for line %h right after line %h on its row did not allocate", slice, line_a[slice], line_b[slice]));
        wait_filled(line_a[slice], 200);
        wait_filled(line_b[slice], 200);
        push_demand(slice, line_a[slice]);
        push_demand((slice + 1) % LANES, line_b[slice]);
        step();
      end
      drain(400);
    end
  endtask

  task automatic run_collide();
    logic [LINE_ADDR_W-1:0] lines [$];
    logic [LINE_ADDR_W-1:0] news [$];
    logic [LINE_ADDR_W-1:0] line_a;
    logic [LINE_ADDR_W-1:0] line_b;
    logic [LINE_ADDR_W-1:0] hit_line;
    logic [LINE_ADDR_W-1:0] fill_one;
    logic [LINE_ADDR_W-1:0] fill_two;
    logic [31:0] value;
    longint reads_before;
    longint drops_before;
    int fill_worst;
    int burst_slices [2] = '{6, 0};

    every_entry();
    wrap_every_entry();
    wrap_all_ready();
    row_bits();

    // allocation against a return read of the tracker macro
    $display("cycle %0d: allocation against a return read", cycle);
    for (int offset = -2; offset <= 4; offset++) begin
      hit_line = fresh_line(2, 20 + offset);
      lines = {hit_line};
      fill_lines(lines);
      line_a = fresh_line(2, 40 + offset);
      if (offset < 0) begin
        push_hint(3, line_a);
        steps(-offset);
        push_demand(4, hit_line);
      end
      else begin
        push_demand(4, hit_line);
        steps(offset);
        push_hint(3, line_a);
      end
      steps(10);
      if (!(read_issued(line_a))) fail($sformatf("allocation %0d cycles after a hit was lost", offset));
      wait_filled(line_a, 200);
      push_demand(5, line_a);
      drain(200);
    end

    // a burst of allocations while returns run, in two slices
    foreach (burst_slices[burst]) begin
      $display("cycle %0d: burst of allocations during returns in slice %0d", cycle, burst_slices[burst]);
      drops_before = model_events[EV_WBUF_DROP];
      lines.delete();
      for (int index = 0; index < 12; index++) begin
        lines.push_back(fresh_line(burst_slices[burst], 60 + index));
      end
      fill_lines(lines);
      news.delete();
      for (int index = 0; index < 16; index++) begin
        news.push_back(fresh_line(burst_slices[burst], 80 + index));
      end
      for (int index = 0; index < 16; index++) begin
        if (index < 12) begin
          push_demand(index % LANES, lines[index]);
        end
        push_hint((index + 3) % LANES, news[index]);
        step();
      end
      drain(600);
      steps(int'(READ_DEADLINE));
      $display("cycle %0d: %0d allocations of 16 kept, %0d dropped at the write buffer", cycle,
        16 - (model_events[EV_WBUF_DROP] - drops_before), model_events[EV_WBUF_DROP] - drops_before);
      expect_count(8'h24, EV_WBUF_DROP, "WBUF_DROPS");
      foreach (news[index]) begin
        if (read_issued(news[index])) begin
          push_demand(index % LANES, news[index]);
          steps(2);
        end
      end
      drain(400);
    end

    // single and double fills around a hit
    $display("cycle %0d: fills around a hit", cycle);
    fill_worst = 0;
    for (int offset = -2; offset <= 4; offset++) begin
      for (int fills = 1; fills <= 2; fills++) begin
        worst_hit_latency = 0;
        hit_line = fresh_line(4, (offset + 2) * 4 + fills);
        fill_one = fresh_line(4, 50 + (offset + 2) * 4 + fills);
        fill_two = fresh_line(4, 90 + (offset + 2) * 4 + fills);
        lines = {hit_line};
        fill_lines(lines);
        hint_held(0, fill_one);
        if (fills == 2) begin
          hint_held(1, fill_two);
        end
        if (offset < 0) begin
          release_line(fill_one);
          if (fills == 2) begin
            release_line(fill_two);
          end
          steps(-offset);
          push_demand(2, hit_line);
        end
        else begin
          push_demand(2, hit_line);
          steps(offset);
          release_line(fill_one);
          if (fills == 2) begin
            release_line(fill_two);
          end
        end
        drain(200);
        push_demand(3, fill_one);
        if (fills == 2) begin
          push_demand(4, fill_two);
        end
        $display("cycle %0d: %0d fills released %0d cycles after the hit's demand, hit latency %0d", cycle, fills, offset, worst_hit_latency);
        if (worst_hit_latency > fill_worst) begin
          fill_worst = worst_hit_latency;
        end
        drain(200);
      end
    end
    if (!(fill_worst <= HIT_LATENCY)) fail($sformatf("hit latency %0d with fills around the hit", fill_worst));

    // two lines on one history row, and a write then a lookup on one row
    $display("cycle %0d: history row collisions", cycle);
    line_a = fresh_line(1, 33);
    line_b = fresh_line(1, 33);
    push_hint(0, line_a);
    steps(6);
    push_hint(1, line_b);
    steps(6);
    push_hint(2, line_a);
    steps(6);
    push_hint(3, line_a);
    step();
    push_hint(4, line_a);
    step();
    push_hint(5, line_b);
    step();
    push_hint(6, line_a);
    lines = {line_a, line_b};
    foreach (lines[index]) begin
      wait_filled(lines[index], 300);
    end
    push_demand(0, line_a);
    steps(3);
    push_demand(1, line_b);
    drain(200);

    // read data for tags that are not out
    $display("cycle %0d: read data for tags that are not out", cycle);
    inject_bogus_tag = {3'd2, 6'd5};
    inject_bogus_read = 1'b1;
    steps(3);
    inject_bogus_tag = {3'd5, 6'd45};
    inject_bogus_read = 1'b1;
    steps(10);

    // read errors without and with a demand
    $display("cycle %0d: read errors", cycle);
    line_a = fresh_line(3, 70);
    error_line[line_a] = 1'b1;
    lines = {line_a};
    fill_lines(lines);
    push_demand(0, line_a);
    steps(10);
    line_b = fresh_line(3, 71);
    error_line[line_b] = 1'b1;
    hint_held(1, line_b);
    push_demand(2, line_b);
    steps(8);
    release_line(line_b);
    drain(200);

    // credits at zero and at their maximum
    $display("cycle %0d: credits at zero", cycle);
    credits_held = 1'b1;
    reads_before = count_reads;
    lines.delete();
    for (int index = 0; index < 20; index++) begin
      lines.push_back(fresh_line(index % SLICES, 100 + index / SLICES));
      push_hint(index % LANES, lines[index]);
      if (index % LANES == LANES - 1) begin
        step();
      end
    end
    steps(80);
    if (!(count_reads - reads_before == longint'(MC_CREDITS))) fail($sformatf("%0d reads issued with %0d credits", count_reads - reads_before, MC_CREDITS));
    reg_expect(8'h08, 32'd0, "CREDITS");
    credits_held = 1'b0;
    foreach (lines[index]) begin
      wait_filled(lines[index], 300);
    end
    drain(300);
    reg_expect(8'h08, 32'd16, "CREDITS");
    $display("cycle %0d: credit at the maximum", cycle);
    inject_extra_credit = 1'b1;
    steps(10);
    reg_expect(8'h08, 32'd16, "CREDITS");
    expect_count(8'h48, COUNT_OVERFLOWS, "CREDIT_OVERFLOWS");

    // a timeout changed while entries live
    $display("cycle %0d: timeout changed while entries live", cycle);
    foreach (lines[index]) begin
      push_demand(index % LANES, lines[index]);
      if (index % LANES == LANES - 1) begin
        step();
      end
    end
    drain(300);
    lines.delete();
    for (int slice = 0; slice < SLICES; slice++) begin
      lines.push_back(fresh_line(slice, 120));
    end
    fill_lines(lines);
    steps(100);
    reg_write_word(8'h04, 32'h2);
    steps(120);
    foreach (lines[index]) begin
      check(line_entry(lines[index]) == null, "model keeps a line past its timeout");
      push_demand(index, lines[index]);
    end
    drain(200);
    reg_write_word(8'h04, 32'h40);
    check_counters(1'b0);
  endtask

  // ------------------------------------------------------------------
  // Run: hashed random addresses
  // ------------------------------------------------------------------

  logic [LINE_ADDR_W-1:0] random_recent [$];
  bit touched [logic [LINE_ADDR_W-1:0]];

  // a live line that a demand or snoop can name without a free order
  function automatic logic [LINE_ADDR_W-1:0] settled_line(output bit found);
    int slice;
    found = 1'b0;
    slice = $urandom_range(SLICES - 1, 0);
    for (int index = 0; index < entries[slice].size(); index++) begin
      entry_c entry;
      entry = entries[slice][index];
      if (!found && entry.certain && entry.index >= 0 && !touched.exists(entry.line)
          && (entry.state == S_WAIT || entry.state == S_FILLED) && !timeout_possible(entry)
          && entry.alloc_cycle + 20 < cycle && !hint_pending(entry.line)) begin
        found = 1'b1;
        return entry.line;
      end
    end
    return '0;
  endfunction

  function automatic bit hint_pending(logic [LINE_ADDR_W-1:0] line);
    foreach (hints_in_flight[index]) begin
      if (hints_in_flight[index].flit[LINE_ADDR_W-1:0] == line) begin
        return 1'b1;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < hint_queue[lane].size(); index++) begin
        if (hint_queue[lane][index][LINE_ADDR_W-1:0] == line) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [LINE_ADDR_W-1:0] random_line();
    logic [LINE_ADDR_W-1:0] line;
    line = LINE_ADDR_W'({$urandom, $urandom});
    line[LINE_ADDR_W-1] = 1'b0;
    return line;
  endfunction

  function automatic void random_cycle();
    logic [LINE_ADDR_W-1:0] line;
    bit found;
    for (int lane = 0; lane < LANES; lane++) begin

      // hints: new lines and repeats of recent ones
      if (hint_queue[lane].size() < 2) begin
        if (random_recent.size() > 0 && $urandom_range(99, 0) < 60) begin
          line = random_recent[$urandom_range(random_recent.size() - 1, 0)];
          if (hint_pending(line) || touched.exists(line)) begin
            line = random_line();
          end
        end
        else begin
          line = random_line();
          random_recent.push_back(line);
          if (random_recent.size() > 64) begin
            void'(random_recent.pop_front());
          end
        end
        push_hint(lane, line);
      end

      // demands: live lines and misses
      if (demand_queue[lane].size() < 2) begin
        line = settled_line(found);
        if (found && $urandom_range(99, 0) < 40) begin
          touched[line] = 1'b1;
        end
        else begin
          line = random_line();
          line[LINE_ADDR_W-1] = 1'b1;
        end
        push_demand(lane, line);
      end

      // snoops: live lines and misses
      if (snoop_queue[lane].size() < 2) begin
        line = settled_line(found);
        if (found && $urandom_range(99, 0) < 20) begin
          touched[line] = 1'b1;
        end
        else begin
          line = random_line();
          line[LINE_ADDR_W-1] = 1'b1;
        end
        push_snoop(lane, line, 1'($urandom_range(1, 0)));
      end
    end
  endfunction

  task automatic run_random();
    reg_write_word(8'h04, 32'd12);
    read_latency = 12;
    read_latency_spread = 30;
    ret_ready_percent = 90;
    for (int index = 0; index < 2000; index++) begin
      if (index == 200) begin
        window_open();
      end
      random_cycle();
      step();
    end
    $display("FIGURE random_hints_per_cycle %0.3f", window_rate(count_hints, window_hints));
    $display("FIGURE random_demands_per_cycle %0.3f", window_rate(count_demands, window_demands));
    $display("FIGURE random_snoops_per_cycle %0.3f", window_rate(count_snoops, window_snoops));
    $display("cycle %0d: %0d hits, %0d lines read, %0d beats", cycle, count_hits, count_reads, count_beats);
    drain(3000);
    check(count_hits > 100, "random traffic made too few hits");
  endtask

  // ------------------------------------------------------------------
  // Run: fairness of the slice returns
  // ------------------------------------------------------------------

  // From the cycle in which a line can be sent until its beat 0, at most ENTRIES - 1 other lines
  // of its slice are returned. Every waiting line counts the other lines of its slice whose beat 0
  // is at the port in or after its anchor cycle.
  //
  // Anchor. A slice returns a line by loading beat 0 into its return register at its grant, in cycle
  // s; with ret_ready high in every cycle that beat is at the port in s + 2 exactly (return bus in
  // s + 1, merge arrival register in s + 2, the merge store unused). A line can be sent from the
  // match cycle m of a hit on a FILLED entry, whose response is at the port in m + 2 exactly, or
  // from the fill cycle f of a DEMANDED entry. Read data at mc_rd_* in cycle t is in the slice's
  // read-data register in t + 3 and is written in t + 3, or in t + 4 when a return read takes the
  // line macro in t + 3 (that read sets the slot busy, so the fill goes in the next cycle). The
  // anchor max(response cycle, t + 6) is therefore never before max(m, f) + 2, so no line loaded
  // before the line could be sent is counted. It is late by at most one cycle, and a slice loads at
  // most one line in two cycles, so the check is lenient by at most one line. An anchor one cycle
  // earlier could count a line loaded in m - 1 as well as the one read in m, 32 on a correct design.
  localparam longint FAIR_READ_TO_PORT = 6;
  localparam int FAIR_ROWS = 3;
  localparam int FAIR_ROW_LINES = 4;
  localparam int FAIR_POOL = FAIR_ROWS * FAIR_ROW_LINES;

  logic [LINE_ADDR_W-1:0] fair_pool [SLICES][FAIR_POOL];

  // port cycle from which other lines count against a waiting line, or -1 while its data is out
  function automatic longint fair_anchor(return_c ret);
    entry_c entry;
    if (ret.anchored) begin
      return ret.anchor_cycle;
    end
    entry = null;
    foreach (entries[ret.slice][index]) begin
      if (entries[ret.slice][index].ret == ret) begin
        entry = entries[ret.slice][index];
      end
    end
    if (entry == null || entry.read_sent_cycle < 0) begin
      return -1;
    end
    ret.anchored = 1'b1;
    ret.anchor_cycle = entry.read_sent_cycle + FAIR_READ_TO_PORT > ret.rsp_cycle ? entry.read_sent_cycle + FAIR_READ_TO_PORT : ret.rsp_cycle;
    return ret.anchor_cycle;
  endfunction

  // beat 0 of a line at the port: it passes every anchored line of its slice still waiting
  function automatic void fair_returned(return_c ret);
    longint anchor;
    fair_lines++;
    if (fair_anchor(ret) >= 0) begin
      fair_anchored++;
    end
    if (ret.passed_by > fair_most) begin
      fair_most = ret.passed_by;
    end
    foreach (returns_out[index]) begin
      if (returns_out[index].slice == ret.slice) begin
        anchor = fair_anchor(returns_out[index]);
        if (anchor >= 0 && anchor <= cycle) begin
          returns_out[index].passed_by++;
          if (!(returns_out[index].passed_by <= ENTRIES - 1)) fail($sformatf("line %h lane %0d id %0d of slice %0d (response in cycle %0d, anchor %0d) passed by %0d other lines of its slice, more than %0d",
            returns_out[index].line, returns_out[index].lane, returns_out[index].id, ret.slice, returns_out[index].rsp_cycle, anchor, returns_out[index].passed_by, ENTRIES - 1));
        end
      end
    end
  endfunction

  // a lane and identifier pair whose demand or line is still out
  function automatic bit demand_id_out(int lane, int id);
    foreach (returns_out[index]) begin
      if (returns_out[index].lane == lane && returns_out[index].id == id) begin
        return 1'b1;
      end
    end
    if (beat_line != null && beat_line.lane == lane && beat_line.id == id) begin
      return 1'b1;
    end
    foreach (demands_out[lane][index]) begin
      if (demands_out[lane][index].id == id) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The model follows only some of the free orders between a hint, a demand and a snoop for one
  // line, so the traffic keeps them apart on a line: a hint or snoop counts as pending until
  // FAIR_QUIET cycles after the model has applied it, past any hold in steering.
  localparam longint FAIR_QUIET = 24;

  longint fair_hint_seen [logic [LINE_ADDR_W-1:0]];
  longint fair_snoop_seen [logic [LINE_ADDR_W-1:0]];

  function automatic bit fair_recent(ref longint seen [logic [LINE_ADDR_W-1:0]], input logic [LINE_ADDR_W-1:0] line);
    return seen.exists(line) && seen[line] + FAIR_QUIET >= cycle;
  endfunction

  function automatic bit fair_demanded(logic [LINE_ADDR_W-1:0] line);
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (demand_queue[lane][index]) begin
        if (demand_queue[lane][index] == line) begin
          return 1'b1;
        end
      end
      foreach (demands_out[lane][index]) begin
        if (demands_out[lane][index].line == line) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic bit fair_snoop_queued(logic [LINE_ADDR_W-1:0] line);
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (snoop_queue[lane][index]) begin
        if (snoop_queue[lane][index][LINE_ADDR_W-1:0] == line) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // hints and snoops not yet applied by the model are pending now
  function automatic void fair_mark_pending();
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (hint_queue[lane][index]) begin
        fair_hint_seen[hint_queue[lane][index][LINE_ADDR_W-1:0]] = cycle;
      end
      foreach (snoop_queue[lane][index]) begin
        fair_snoop_seen[snoop_queue[lane][index][LINE_ADDR_W-1:0]] = cycle;
      end
    end
    foreach (hints_in_flight[index]) begin
      fair_hint_seen[hints_in_flight[index].flit[LINE_ADDR_W-1:0]] = cycle;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      foreach (snoops_out[slice][index]) begin
        fair_snoop_seen[snoops_out[slice][index].line] = cycle;
      end
    end
  endfunction

  // A hint needs no other hint, demand or snoop near it, and no DEMANDED or DROPPED entry for its
  // line, whose freeing the model would not expect before the hint's compare.
  function automatic bit fair_hint_ok(logic [LINE_ADDR_W-1:0] line);
    int slice;
    if (fair_recent(fair_hint_seen, line) || fair_demanded(line) || fair_recent(fair_snoop_seen, line)) begin
      return 1'b0;
    end
    slice = home_slice(line);
    foreach (entries[slice][index]) begin
      if (entries[slice][index].line == line && (entries[slice][index].state == S_DEMANDED || entries[slice][index].state == S_DROPPED)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // every entry the model holds for the line has issued its early read, so its allocation is known
  function automatic bit fair_settled(logic [LINE_ADDR_W-1:0] line);
    int slice;
    slice = home_slice(line);
    foreach (entries[slice][index]) begin
      if (entries[slice][index].line == line && entries[slice][index].index < 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // a demand needs no hint near it, no snoop not yet accepted, no other demand and a settled line
  function automatic bit fair_demand_ok(logic [LINE_ADDR_W-1:0] line);
    return !fair_recent(fair_hint_seen, line) && !fair_snoop_queued(line) && !fair_demanded(line) && fair_settled(line);
  endfunction

  // a snoop needs no hint near it, no demand not yet answered and a settled line
  function automatic bit fair_snoop_ok(logic [LINE_ADDR_W-1:0] line);
    return !fair_recent(fair_hint_seen, line) && !fair_demanded(line) && fair_settled(line);
  endfunction

  // the model's entry state of a line, or -1 without an entry
  function automatic int fair_state(logic [LINE_ADDR_W-1:0] line);
    entry_c entry;
    entry = line_entry(line);
    return entry == null ? -1 : int'(entry.state);
  endfunction

  // A line of a random slice allowed for the request (0 hint, 1 demand, 2 snoop), preferring free
  // lines for a hint, so that a freed entry is allocated again, and WAIT or FILLED lines for a
  // demand, so that it hits; found is 0 when the slice has none.
  function automatic logic [LINE_ADDR_W-1:0] fair_pick(int kind, output bit found);
    int slice;
    logic [LINE_ADDR_W-1:0] line;
    logic [LINE_ADDR_W-1:0] allowed [$];
    logic [LINE_ADDR_W-1:0] preferred [$];
    int state;
    slice = $urandom_range(SLICES - 1, 0);
    foreach (fair_pool[slice][index]) begin
      line = fair_pool[slice][index];
      if (kind == 0 ? fair_hint_ok(line) : kind == 1 ? fair_demand_ok(line) : fair_snoop_ok(line)) begin
        allowed.push_back(line);
        state = fair_state(line);
        if ((kind == 0 && state < 0) || (kind == 1 && (state == int'(S_WAIT) || state == int'(S_FILLED)))) begin
          preferred.push_back(line);
        end
      end
    end
    found = allowed.size() > 0;
    if (preferred.size() > 0) begin
      return preferred[$urandom_range(preferred.size() - 1, 0)];
    end
    if (allowed.size() > 0) begin
      return allowed[$urandom_range(allowed.size() - 1, 0)];
    end
    return '0;
  endfunction

  // each lane: a hint with probability 1/2, a demand with 1/2, a snoop with 1/10
  function automatic void fairness_cycle();
    int id;
    bit found;
    logic [LINE_ADDR_W-1:0] line;
    fair_mark_pending();
    for (int lane = 0; lane < LANES; lane++) begin
      if ($urandom_range(1, 0) == 1 && hint_queue[lane].size() < 2) begin
        line = fair_pick(0, found);
        if (found) begin
          push_hint(lane, line);
          fair_hint_seen[line] = cycle;
        end
      end
      if ($urandom_range(1, 0) == 1 && demand_queue[lane].size() < 2) begin
        id = (demand_id_next[lane] + demand_queue[lane].size()) % 256;
        line = fair_pick(1, found);
        if (found && !demand_id_out(lane, id)) begin
          push_demand(lane, line);
        end
      end
      if ($urandom_range(9, 0) == 0 && snoop_queue[lane].size() < 2) begin
        line = fair_pick(2, found);
        if (found) begin
          push_snoop(lane, line, 1'b0);
          fair_snoop_seen[line] = cycle;
        end
      end
    end
  endfunction

  // Full slices. Every slice keeps all ENTRIES entries live: a fresh line is hinted on the slice's own
  // lane while the model holds fewer than ENTRIES entries for it (at most FAIR_FULL_PENDING allocations
  // waiting for their early read), and every entry whose early read was issued is demanded
  // FAIR_QUIET cycles after its hint. A freed entry is so refilled and ready again about 40 cycles
  // after its line's beat 0, while the slice returns a line about every 16 cycles, and the round
  // robin finds nearly every entry ready on its way: a line is passed by about ENTRIES - 3 others,
  // and an arbiter that makes a line wait through more than ENTRIES - 1 reads of its slice fails.
  localparam int FAIR_FULL_CYCLES = 3000;
  localparam int FAIR_FULL_PENDING = 4;

  int fair_full_lane_next;

  // entries of the slice in the model or on their way, and those of them without an early read yet
  function automatic void fair_full_count(int slice, output int held, output int pending);
    held = entries[slice].size() + hint_queue[slice].size();
    pending = hint_queue[slice].size();
    foreach (entries[slice][index]) begin
      if (entries[slice][index].index < 0) begin
        pending++;
      end
    end
    foreach (hints_in_flight[index]) begin
      if (home_slice(hints_in_flight[index].flit[LINE_ADDR_W-1:0]) == slice) begin
        held++;
        pending++;
      end
    end
  endfunction

  // demand every entry line allowed a demand, on the lanes in turn
  function automatic void fair_full_demands();
    int id;
    int lane;
    entry_c entry;
    for (int slice = 0; slice < SLICES; slice++) begin
      foreach (entries[slice][index]) begin
        entry = entries[slice][index];
        if (entry.index >= 0 && (entry.state == S_WAIT || entry.state == S_FILLED) && fair_demand_ok(entry.line)) begin
          for (int tries = 0; tries < LANES; tries++) begin
            lane = fair_full_lane_next;
            fair_full_lane_next = (fair_full_lane_next + 1) % LANES;
            id = (demand_id_next[lane] + demand_queue[lane].size()) % 256;
            if (demand_queue[lane].size() < 2 && !demand_id_out(lane, id)) begin
              push_demand(lane, entry.line);
              break;
            end
          end
        end
      end
    end
  endfunction

  // a hint for a fresh line into every slice with room, slice k on lane k (LANES = SLICES)
  function automatic void fair_full_hints();
    int held;
    int pending;
    logic [LINE_ADDR_W-1:0] line;
    for (int slice = 0; slice < SLICES; slice++) begin
      fair_full_count(slice, held, pending);
      if (held < ENTRIES && pending < FAIR_FULL_PENDING && hint_queue[slice].size() < 2) begin
        line = fresh_line(slice, $urandom_range(ROWS - 1, 0));
        push_hint(slice, line);
        fair_hint_seen[line] = cycle;
      end
    end
  endfunction

  // Every slice busy with ret_ready high, so a slice is granted about once in 16 cycles. Each slice
  // has 12 lines, four on each of three history rows. A line freed by its return is soon hinted
  // again into the lowest free entry, filled after 3 to 8 cycles and demanded, and is ready again
  // within a few grants of its slice, ahead of every higher entry if the slice read the lowest.
  // Then full slices, where nearly all ENTRIES entries of every slice wait together.
  task automatic run_fairness();
    longint hits_before;
    longint lines_before;
    longint anchored_before;
    longint beats_before;
    longint window_cycle;
    int pool_most;
    int first_row;
    read_latency = 3;
    read_latency_spread = 5;
    for (int slice = 0; slice < SLICES; slice++) begin
      first_row = $urandom_range(ROWS - 1, 0);
      for (int index = 0; index < FAIR_POOL; index++) begin
        fair_pool[slice][index] = fresh_line(slice, (first_row + index / FAIR_ROW_LINES) % ROWS);
      end
    end
    fair_most = 0;
    fair_lines = 0;
    fair_anchored = 0;
    fair_on = 1'b1;
    hits_before = count_hits;
    for (int index = 0; index < 2400; index++) begin
      if (index == 200) begin
        window_open();
      end
      fairness_cycle();
      step();
    end
    $display("FIGURE fairness_return_beats_per_cycle %0.3f", window_rate(count_beats, window_beats));
    check(window_rate(count_beats, window_beats) > 0.95, "return port below one beat a cycle, slice grants not contended");
    drain(3000);
    if (!(fair_lines == count_hits - hits_before)) fail($sformatf("%0d hits, %0d lines returned", count_hits - hits_before, fair_lines));
    $display("cycle %0d: %0d lines returned, %0d of them anchored, at most %0d passes", cycle, fair_lines, fair_anchored, fair_most);
    check(fair_anchored > 500, "too few anchored lines");
    pool_most = fair_most;

    // full slices
    $display("cycle %0d: full slices", cycle);
    fair_most = 0;
    fair_full_lane_next = 0;
    hits_before = count_hits;
    lines_before = fair_lines;
    anchored_before = fair_anchored;
    beats_before = 0;
    window_cycle = 0;
    for (int index = 0; index < FAIR_FULL_CYCLES; index++) begin
      if (index == 600) begin
        beats_before = count_beats;
        window_cycle = cycle;
      end
      fair_mark_pending();
      fair_full_hints();
      fair_full_demands();
      step();
    end
    $display("cycle %0d: full slices, %0.3f return beats a cycle", cycle, real'(count_beats - beats_before) / real'(cycle - window_cycle));
    check(count_beats - beats_before > (cycle - window_cycle) * 95 / 100, "full slices: return port below one beat a cycle, slice grants not contended");
    for (int index = 0; index < 100; index++) begin
      fair_mark_pending();
      fair_full_demands();
      step();
    end
    drain(3000);
    if (!(fair_lines - lines_before == count_hits - hits_before)) fail($sformatf("full slices: %0d hits, %0d lines returned", count_hits - hits_before, fair_lines - lines_before));
    $display("cycle %0d: full slices, %0d lines returned, %0d of them anchored, at most %0d passes", cycle, fair_lines - lines_before, fair_anchored - anchored_before, fair_most);
    check(fair_anchored - anchored_before > 1000, "full slices: too few anchored lines");
    check(fair_most >= ENTRIES - 8, "full slices: no line passed by ENTRIES - 8 others, the slices were not kept full");
    if (pool_most > fair_most) begin
      fair_most = pool_most;
    end
    $display("FIGURE fairness_most_passes %0d", fair_most);
  endtask

  // ------------------------------------------------------------------
  // Run: registers
  // ------------------------------------------------------------------

  task automatic run_regs();
    logic [LINE_ADDR_W-1:0] lines [$];
    logic [LINE_ADDR_W-1:0] full_lines [$];
    logic [LINE_ADDR_W-1:0] line;
    logic [LINE_ADDR_W-1:0] stale_line;
    logic [LINE_ADDR_W-1:0] error_one;
    logic [7:0] unmapped [5] = '{8'h0C, 8'h4C, 8'h50, 8'h80, 8'hFC};

    // reset values
    $display("cycle %0d: reset values", cycle);
    reg_expect(8'h00, 32'h1, "CONTROL");
    reg_expect(8'h04, 32'h40, "TIMEOUT");
    reg_expect(8'h08, 32'd16, "CREDITS");
    check_counters(1'b0);
    foreach (unmapped[index]) begin
      reg_expect(unmapped[index], 32'd0, "unmapped");
    end

    // read-write fields, the read-only field and unmapped writes
    $display("cycle %0d: writes", cycle);
    reg_write_word(8'h04, 32'hffff_ff37);
    reg_expect(8'h04, 32'h37, "TIMEOUT");
    reg_write_word(8'h04, 32'h40);
    reg_write_word(8'h00, 32'hffff_fffe);
    reg_expect(8'h00, 32'h0, "CONTROL");
    reg_write_word(8'h00, 32'h1);
    reg_expect(8'h00, 32'h1, "CONTROL");
    reg_write_word(8'h08, 32'h3);
    reg_expect(8'h08, 32'd16, "CREDITS");
    foreach (unmapped[index]) begin
      reg_write_word(unmapped[index], 32'hdead_beef);
      reg_expect(unmapped[index], 32'd0, "unmapped");
    end
    reg_expect(8'h00, 32'h1, "CONTROL");
    reg_expect(8'h04, 32'h40, "TIMEOUT");

    // eight slices counting in one cycle
    $display("cycle %0d: counters", cycle);
    lines.delete();
    for (int slice = 0; slice < SLICES; slice++) begin
      lines.push_back(fresh_line(slice, 3));
      push_hint(slice, lines[slice]);
    end
    step();
    foreach (lines[index]) begin
      wait_filled(lines[index], 300);
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      push_hint((slice + 1) % LANES, lines[slice]);
    end
    steps(10);

    // hits, misses, snoop drops
    for (int slice = 0; slice < 4; slice++) begin
      push_demand(slice, lines[slice]);
      push_demand(slice + 4, miss_line(slice));
    end
    steps(2);
    for (int slice = 4; slice < 6; slice++) begin
      push_snoop(slice, lines[slice], 1'(slice % 2));
    end
    drain(300);

    // repeat overwritten, live entry
    line = fresh_line(6, 3);
    push_hint(2, line);
    steps(6);
    push_hint(3, lines[6]);
    steps(10);

    // stale, read error, dropped read data, credit overflow
    stale_line = fresh_line(0, 9);
    hint_held(0, stale_line);
    push_demand(1, stale_line);
    steps(8);
    push_snoop(2, stale_line, 1'b1);
    steps(8);
    release_line(stale_line);
    error_one = fresh_line(1, 9);
    error_line[error_one] = 1'b1;
    push_hint(3, error_one);
    drain(300);
    inject_bogus_tag = {3'd7, 6'd39};
    inject_bogus_read = 1'b1;
    steps(4);
    inject_extra_credit = 1'b1;
    steps(10);

    // a full slice
    full_lines.delete();
    for (int index = 0; index < ENTRIES + 2; index++) begin
      full_lines.push_back(fresh_line(5, 20 + index));
      push_hint(index % LANES, full_lines[index]);
      step();
    end
    drain(400);

    // hints dropped with hints disabled
    reg_write_word(8'h00, 32'h0);
    for (int lane = 0; lane < LANES; lane++) begin
      push_hint(lane, fresh_line(lane, 90));
    end
    steps(20);
    reg_write_word(8'h00, 32'h1);

    // every entry times out
    reg_write_word(8'h04, 32'h1);
    steps(150);
    reg_write_word(8'h04, 32'h40);
    drain(300);
    check_counters(1'b1);
  endtask

  // ------------------------------------------------------------------
  // Run: quiet slices, history rows across mrst_n, history collisions and read data for entries
  // that are not out. The ports are checked by the model as in every run; the extra bench in
  // tests/gating adds white-box checks of the clock gates and macros to the same sequences.
  // ------------------------------------------------------------------

  task automatic run_gating();
    logic [LINE_ADDR_W-1:0] lines [$];
    int count;

    // every slice idle after the reset
    $display("cycle %0d: every slice idle", cycle);
    idle_slices = '1;
    steps(80);

    // read data for every entry of every slice while no entry is live: dropped, nothing written
    $display("cycle %0d: read data for every entry that is not out", cycle);
    empty_slices = '1;
    idle_slices = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int entry_index = 0; entry_index < ENTRIES; entry_index++) begin
        inject_bogus_tag = {3'(slice), 6'(entry_index)};
        inject_bogus_read = 1'b1;
        step();
      end
    end
    steps(10);
    empty_slices = '0;
    expect_count(8'h2C, EV_RD_DROP, "READ_DROPS");

    // Lines on history row 0 of every slice, then mrst_n. The steering registers load zero
    // flits during the reset, which leaves every ingress's check stage on row 0; that row must
    // still be invalid after the reset, so the same lines allocate again.
    $display("cycle %0d: history row 0 of every slice across mrst_n", cycle);
    lines.delete();
    for (int slice = 0; slice < SLICES; slice++) begin
      lines.push_back(fresh_line(slice, 0));
    end
    fill_lines(lines);
    foreach (lines[index]) begin
      push_demand(index % LANES, lines[index]);
    end
    drain(400);
    mrst_n = 1'b0;
    steps(10);
    mrst_n = 1'b1;
    steps(2);
    wait_ready(20);
    foreach (lines[index]) begin
      push_hint(index % LANES, lines[index]);
    end
    count = 0;
    foreach (lines[index]) begin
      while (!read_issued(lines[index])) begin
        step();
        count++;
        if (!(count < 60)) fail($sformatf("line %h hinted on row 0 before mrst_n did not allocate again after it", lines[index]));
      end
    end

    // a slice that holds a filled entry keeps its root clock open
    $display("cycle %0d: one filled entry in every slice", cycle);
    foreach (lines[index]) begin
      wait_filled(lines[index], 300);
    end
    held_slices = '1;
    steps(60);
    held_slices = '0;
    foreach (lines[index]) begin
      push_demand(index % LANES, lines[index]);
    end
    drain(400);
    idle_slices = '1;
    steps(60);
    idle_slices = '0;

    // a hint and its read right behind the write of another line to its row
    row_bits();

    // entries that end by timeout, then idle again
    $display("cycle %0d: entries that time out", cycle);
    reg_write_word(8'h04, 32'h1);
    lines.delete();
    for (int slice = 0; slice < SLICES; slice++) begin
      lines.push_back(fresh_line(slice, 90));
    end
    fill_lines(lines);
    steps(120);
    idle_slices = '1;
    steps(80);
    idle_slices = '0;
    reg_write_word(8'h04, 32'h40);
    drain(300);
    check_counters(1'b0);
  endtask

  // ------------------------------------------------------------------
  // Run: mrst_n while a register access is open
  // ------------------------------------------------------------------

  // For a read and for a write, mrst_n falls in each of the first REGRESET_STARTS mclk cycles
  // after reg_req rises, for REGRESET_LENGTH_MIN to REGRESET_LENGTH_MIN + REGRESET_LENGTHS - 1
  // cycles, with the rising rclk edges at one of REGRESET_PHASES places in the mclk period. Length
  // and phase step with the start, so each kind of access meets every start once and every pair
  // of length and phase; the seed turns the phases.
  localparam int REGRESET_STARTS = 40;
  localparam int REGRESET_LENGTH_MIN = 4;
  localparam int REGRESET_LENGTHS = 9;
  localparam int REGRESET_PHASES = 4;
  localparam logic [31:0] REGRESET_OLD = 32'h2b;
  localparam logic [31:0] REGRESET_NEW = 32'h5a;
  localparam logic [31:0] TIMEOUT_RESET = 32'h40;
  // mrst_n stays low this long after reg_req of an access that starts in the reset rises, longer
  // than an acknowledge takes
  localparam int REGRESET_HOLD_CYCLES = 60;

  // Handshake monitor, on in run regreset: reg_req and reg_addr as the design samples them at
  // each rising rclk edge, and at the falling edge after it the reg_ack that the rising edge gave.
  // The master drops reg_req at the first acknowledge it sees, so a second acknowledge of one
  // request can only rise while reg_req is low.
  bit reg_watch;
  string reg_watch_case;
  bit reg_req_sampled;
  logic [7:0] reg_addr_sampled;
  bit reg_ack_watched;

  always @(posedge rclk) begin
    reg_req_sampled = reg_req === 1'b1;
    reg_addr_sampled = reg_addr;
  end

  always @(negedge rclk) begin
    if (reg_watch && reg_ack === 1'b1 && !reg_ack_watched && !reg_req_sampled) begin
      fail($sformatf("reg_ack rose while reg_req is low (last address %h) in %s", reg_addr_sampled, reg_watch_case));
    end
    reg_ack_watched = reg_ack === 1'b1;
  end

  // From the next rising rclk edge on, the rising rclk edges fall a fraction of the mclk period
  // after the rising mclk edges. The low phase that is lengthened for this is the one in which
  // the register port master starts its next access.
  task automatic rclk_phase(real fraction);
    real offset;
    @(posedge rclk);
    offset = $realtime + rclk_period_ns - period_ns / 2.0;
    offset = offset - period_ns * $floor(offset / period_ns);
    rclk_stretch_ns = fraction * period_ns - offset;
    if (rclk_stretch_ns < 0.0) begin
      rclk_stretch_ns = rclk_stretch_ns + period_ns;
    end
  endtask

  int regreset_reads_before;
  int regreset_reads_after;
  int regreset_writes_lost;
  int regreset_writes_kept;

  // One access to TIMEOUT open while mrst_n falls start mclk cycles after reg_req rose, for length
  // cycles, then a read of CREDITS in the rclk cycle after the access completes. A read returns
  // the value from before the reset or the reset value; a write is cleared by the reset or takes
  // effect after it.
  task automatic regreset_case(bit write, int start, int length, int phase);
    logic [31:0] value;
    logic [31:0] credits_value;
    string kind;
    string what;
    if (write) begin
      kind = "write";
    end
    else begin
      kind = "read";
    end
    what = $sformatf("%s of TIMEOUT, mrst_n low %0d cycles from cycle %0d after reg_req, rclk phase %0d",
                     kind, length, start, phase);
    reg_watch_case = what;
    rclk_phase((real'(phase) + 0.5) / real'(REGRESET_PHASES));
    if (!write) begin
      reg_write_word(8'h04, REGRESET_OLD);
    end
    reg_command_write = write;
    reg_command_addr = 8'h04;
    reg_command_wdata = write ? REGRESET_NEW : 32'd0;
    reg_done = 1'b0;
    reg_start = 1'b1;
    while (reg_req !== 1'b1) begin
      step();
    end
    steps(start);
    if (!(reg_busy && !reg_done)) fail($sformatf("%s: access ended before mrst_n fell", what));
    mrst_n = 1'b0;
    steps(length);
    mrst_n = 1'b1;
    while (!reg_done) begin
      step();
    end
    reg_done = 1'b0;
    value = reg_result;
    reg_read_word(8'h08, credits_value);
    if (!(credits_value === 32'd16)) fail($sformatf("%s: CREDITS read next reads %0d, expected 16", what, credits_value));
    if (write) begin
      reg_read_word(8'h04, value);
      if (!(value === REGRESET_NEW || value === TIMEOUT_RESET)) fail($sformatf("%s: TIMEOUT reads %h after the write, expected %h or %h", what, value, REGRESET_NEW, TIMEOUT_RESET));
      if (value === REGRESET_NEW) begin
        regreset_writes_kept++;
      end
      else begin
        regreset_writes_lost++;
      end
      model_timeout_old = model_timeout;
      model_timeout = int'(value[7:0]);
      model_timeout_change = cycle;
    end
    else begin
      if (!(value === REGRESET_OLD || value === TIMEOUT_RESET)) fail($sformatf("%s: read returns %h, expected %h or %h", what, value, REGRESET_OLD, TIMEOUT_RESET));
      if (value === REGRESET_OLD) begin
        regreset_reads_before++;
      end
      else begin
        regreset_reads_after++;
      end
    end
    if (trace) begin
      $display("cycle %0d: %s: %h", cycle, what, value);
    end
  endtask

  // An access that starts while mrst_n is low, served after the reset against the reset values,
  // a write then taking effect; its acknowledge may not rise in the reset.
  task automatic regreset_in_reset(bit write);
    logic [31:0] value;
    logic [31:0] credits_value;
    logic [31:0] expected;
    if (write) begin
      reg_watch_case = "write of TIMEOUT that starts while mrst_n is low";
      expected = REGRESET_NEW;
    end
    else begin
      reg_watch_case = "read of TIMEOUT that starts while mrst_n is low";
      expected = TIMEOUT_RESET;
      reg_write_word(8'h04, REGRESET_OLD);
    end
    mrst_n = 1'b0;
    reg_command_write = write;
    reg_command_addr = 8'h04;
    reg_command_wdata = write ? REGRESET_NEW : 32'd0;
    reg_done = 1'b0;
    reg_start = 1'b1;
    while (reg_req !== 1'b1) begin
      step();
    end
    steps(REGRESET_HOLD_CYCLES);
    mrst_n = 1'b1;
    while (!reg_done) begin
      step();
    end
    reg_done = 1'b0;
    value = reg_result;
    reg_read_word(8'h08, credits_value);
    if (!(credits_value === 32'd16)) fail($sformatf("%s: CREDITS read next reads %0d, expected 16", reg_watch_case, credits_value));
    if (write) begin
      reg_read_word(8'h04, value);
      model_timeout_old = model_timeout;
      model_timeout = int'(value[7:0]);
      model_timeout_change = cycle;
    end
    if (!(value === expected)) fail($sformatf("%s: TIMEOUT reads %h, expected %h", reg_watch_case, value, expected));
  endtask

  task automatic run_regreset();
    int length;
    int phase;
    int phase_base;
    regreset_reads_before = 0;
    regreset_reads_after = 0;
    regreset_writes_lost = 0;
    regreset_writes_kept = 0;
    reg_watch = 1'b1;
    phase_base = $urandom_range(REGRESET_PHASES - 1, 0);
    for (int write = 0; write < 2; write++) begin
      for (int start = 0; start < REGRESET_STARTS; start++) begin
        length = REGRESET_LENGTH_MIN + (start + 4 * write) % REGRESET_LENGTHS;
        phase = (phase_base + start + 2 * write) % REGRESET_PHASES;
        regreset_case(bit'(write), start, length, phase);
      end
    end
    $display("cycle %0d: reads served before the reset %0d, after it %0d; writes cleared by the reset %0d, kept %0d",
             cycle, regreset_reads_before, regreset_reads_after, regreset_writes_lost, regreset_writes_kept);
    regreset_in_reset(1'b0);
    regreset_in_reset(1'b1);
    // time for a stray acknowledge after the last access
    repeat (8) @(negedge rclk);
  endtask

  // Power-on with a register access raised before the first clock edge and held across both
  // resets, every register starting unknown (or, in a two-state simulator, at random). The access
  // is served once after both resets, so a write of 0 to CONTROL takes effect and a read of
  // TIMEOUT returns 0x40; one acknowledge, and the next access is served normally.
  // In order rrst_first (release 1.2's test), rrst_n rises after power_on_rclk_cycles rclk cycles
  // and mrst_n power_on_mclk_cycles mclk cycles later. In order from_start both are counted from
  // the start, so a short mrst_n is released first.
  localparam int POWER_ON_ACK_LIMIT = 400;
  // the bench's model and monitors start once every register has taken its reset
  localparam int POWER_ON_BENCH_START = 8;
  typedef enum {POWER_ON_NONE, POWER_ON_RRST_FIRST, POWER_ON_FROM_START} power_on_order_t;
  power_on_order_t power_on_order;
  int power_on_mclk_cycles;
  int power_on_rclk_cycles;
  bit power_on_write;
  logic [31:0] power_on_result;

  // Each run's power-on case, which plusargs may change: +power_on=none|rrst_first|from_start,
  // +power_on_write=0|1, +power_on_mclk_cycles=N, +power_on_rclk_cycles=N.
  task automatic power_on_choose(string run);
    string order;
    int value;
    power_on_order = POWER_ON_NONE;
    power_on_write = 1'b0;
    power_on_mclk_cycles = 8;
    power_on_rclk_cycles = 6;
    case (run)
      "mrst": begin
        power_on_order = POWER_ON_RRST_FIRST;
        power_on_write = 1'b1;
      end
      "rrst": power_on_order = POWER_ON_RRST_FIRST;
      // mrst_n released first, after 5 mclk cycles, rrst_n after 7 rclk cycles, the first rclk edge
      // 9.2 ns after the first mclk edge: the domain leaves reset before the front end has sampled
      // reg_req twice
      "regs": begin
        power_on_order = POWER_ON_FROM_START;
        power_on_mclk_cycles = 5;
        power_on_rclk_cycles = 7;
      end
      // mrst_n released first, after 7 mclk cycles, rrst_n after 10 rclk cycles
      "random", "poweron": begin
        power_on_order = POWER_ON_FROM_START;
        power_on_write = 1'b1;
        power_on_mclk_cycles = 7;
        power_on_rclk_cycles = 10;
      end
      default: ;
    endcase
    if ($value$plusargs("power_on=%s", order)) begin
      case (order)
        "none": power_on_order = POWER_ON_NONE;
        "rrst_first": power_on_order = POWER_ON_RRST_FIRST;
        "from_start": power_on_order = POWER_ON_FROM_START;
        default: fail($sformatf("unknown power-on order %s", order));
      endcase
    end
    if ($value$plusargs("power_on_write=%d", value)) power_on_write = value != 0;
    if ($value$plusargs("power_on_mclk_cycles=%d", value)) power_on_mclk_cycles = value;
    if ($value$plusargs("power_on_rclk_cycles=%d", value)) power_on_rclk_cycles = value;
    if (power_on_mclk_cycles < 4 || power_on_rclk_cycles < 4) begin
      fail("a reset must last at least 4 cycles of its clock");
    end
  endtask

  task automatic reset_power_on();
    int wait_count;
    string access_name;
    string order_name;
    mrst_n = 1'b0;
    rrst_n = 1'b0;
    model_reset();
    controller_reset();
    // after the register master has set its idle values, before the first clock edge
    #0.1;
    access_name = "read of TIMEOUT";
    if (power_on_write) access_name = "write of 0 to CONTROL";
    order_name = "both from the start";
    if (power_on_order == POWER_ON_RRST_FIRST) order_name = "rrst_n first";
    reg_watch_case = $sformatf("%s held across both resets from power-on (%s, mrst_n %0d mclk cycles, rrst_n %0d rclk cycles, first rclk edge at %0.4f ns)",
                               access_name, order_name, power_on_mclk_cycles, power_on_rclk_cycles, rclk_first_edge_ns);
    reg_watch = 1'b1;
    reg_write = power_on_write;
    reg_addr = power_on_write ? 8'h00 : 8'h04;
    reg_wdata = '0;
    reg_req = 1'b1;
    if (power_on_order == POWER_ON_RRST_FIRST) begin
      repeat (power_on_rclk_cycles) @(negedge rclk);
      rrst_n = 1'b1;
      repeat (power_on_mclk_cycles) @(negedge mclk);
      bench_running = 1'b1;
      mrst_n = 1'b1;
    end
    else begin
      fork
        begin
          repeat (power_on_mclk_cycles) @(negedge mclk);
          mrst_n = 1'b1;
        end
        begin
          repeat (power_on_rclk_cycles) @(negedge rclk);
          rrst_n = 1'b1;
        end
        begin
          repeat (POWER_ON_BENCH_START) @(negedge mclk);
          bench_running = 1'b1;
        end
      join
    end
    wait_count = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge rclk);
      wait_count++;
      if (!(wait_count < POWER_ON_ACK_LIMIT)) fail($sformatf("%s: no reg_ack (reg_ack %b)", reg_watch_case, reg_ack));
    end
    power_on_result = reg_rdata;
    $display("cycle %0d: %s: acknowledged, data %h", cycle, reg_watch_case, power_on_result);
    reg_req = 1'b0;
    wait_count = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge rclk);
      wait_count++;
      if (!(wait_count < POWER_ON_ACK_LIMIT)) fail($sformatf("%s: reg_ack stays high (reg_ack %b)", reg_watch_case, reg_ack));
    end
    steps(2);
    wait_ready(20);
    // time for a second acknowledge, which the handshake monitor fails
    repeat (8) @(negedge rclk);
    if (power_on_write) begin
      model_hint_enable = 1'b0;
      reg_expect(8'h00, 32'h0, "CONTROL after the write held across both resets");
      reg_write_word(8'h00, 32'h1);
    end
    else begin
      if (!(power_on_result === 32'h40)) fail($sformatf("%s: returns %h, expected 00000040", reg_watch_case, power_on_result));
    end
    reg_expect(8'h04, 32'h40, "TIMEOUT");
    reg_watch = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    trace = $test$plusargs("trace");
    // +held_cycle=0 leaves the exact response cycle of held demands unchecked, so that make steer-faults can
    // show the order check of the same sequence failing on its own
    check_held_cycle = 1'b1;
    if ($value$plusargs("held_cycle=%d", held_cycle_arg)) begin
      check_held_cycle = held_cycle_arg != 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    line_source = new(46'h1234_5678_9abc ^ 46'(seed));
    cycle = 0;
    finished = 1'b0;
    bench_running = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    hint_valid = '0;
    hint_flit = '0;
    snp_valid = '0;
    snp_addr = '0;
    snp_wb = '0;
    dmd_valid = '0;
    dmd_addr = '0;
    dmd_id = '0;
    ret_ready = 1'b0;
    mc_req_credit = 1'b0;
    mc_rd_valid = 1'b0;
    mc_rd_tag = '0;
    mc_rd_dir = '0;
    mc_rd_err = 1'b0;
    mc_rd_data = '0;
    read_latency = 20;
    read_latency_spread = 0;
    credit_delay = 3;
    credits_held = 1'b0;
    read_serial = 1;
    ret_ready_percent = 100;
    ret_ready_hold = 1'b0;
    inject_bogus_read = 1'b0;
    inject_extra_credit = 1'b0;
    idle_slices = '0;
    empty_slices = '0;
    held_slices = '0;
    mrst_seen_low = 1'b0;
    mrst_low_previous = 1'b1;
    background = 1'b0;
    strict_stale = 1'b0;
    worst_hit_latency = 0;
    hit_latency_samples = 0;
    exact_latency = 1'b0;
    hit_timed = 1'b1;
    fair_on = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      demand_id_next[lane] = 0;
    end
    $display("run %s, seed %0d, mclk period %0.3f ns", test_name, seed, period_ns);

    // mrst, rrst, regs and random start with a register access held across both resets from
    // power-on, and run poweron does only that
    power_on_choose(test_name);
    if (power_on_order == POWER_ON_NONE) begin
      reset_all();
    end
    else begin
      reset_power_on();
    end
    mrst_seen_low = 1'b0;

    case (test_name)
      "workload": run_workload();
      "quarter": run_quarter();
      "idle": run_idle();
      "latency": run_latency();
      // sign-off takes at most 12 runs, so mrst also runs the register sweep of regreset
      "mrst": begin
        run_mrst();
        run_regreset();
      end
      "rrst": run_rrst();
      "order": run_order();
      "collide": run_collide();
      "random": run_random();
      "regs": run_regs();
      "gating": run_gating();
      "fairness": run_fairness();
      "regreset": run_regreset();
      "poweron": ;
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  end

endmodule
