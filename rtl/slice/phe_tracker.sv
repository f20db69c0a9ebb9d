// Entry tracker
module phe_tracker
  import phe_pkg::*;
  import phe_entry_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                                clock_root,
  input  logic                                clock_input,
  input  logic                                clock_valid,
  input  logic                                reset,
  input  logic                                scan_en,

  // steered demand and snoop
  input  logic                                dmd_valid,
  input  logic [LINE_ADDR_W-1:0]              dmd_addr,
  input  logic [LANE_W-1:0]                   dmd_lane,
  input  logic [DMD_ID_W-1:0]                 dmd_id,
  input  logic                                snp_valid,
  input  logic [LINE_ADDR_W-1:0]              snp_addr,
  input  logic                                snp_wb,

  // configuration
  input  logic [TIMEOUT_W-1:0]                cfg_timeout,
  input  logic                                tick,

  // fills from the line buffer
  input  logic                                fill_go,
  input  logic [ENTRY_W-1:0]                  fill_entry,
  input  logic [DIR_W-1:0]                    fill_dir,
  input  logic                                fill_err,

  // allocation from the hint ingress
  input  logic                                alloc_valid,
  input  logic [ENTRIES-1:0]                  alloc_onehot,
  input  logic [ENTRY_W-1:0]                  alloc_entry,
  input  logic [FLIT_W-1:0]                   alloc_flit,
  output logic                                write_buffer_full,

  // returns
  input  logic                                tracker_read,
  input  logic [ENTRY_W-1:0]                  read_entry,
  input  logic [ENTRIES-1:0]                  return_done,
  output logic [REQUESTER_W-1:0]              read_requester,
  output logic [STREAM_W-1:0]                 read_stream,

  // entry view
  output logic [ENTRIES-1:0][LINE_ADDR_W-1:0] entry_addr,
  output logic [ENTRIES-1:0]                  entry_live,
  output logic [ENTRIES-1:0]                  entry_waiting,
  output logic [ENTRIES-1:0][DIR_W-1:0]       entry_dir,
  output logic [ENTRIES-1:0]                  entry_err,
  output logic [ENTRIES-1:0]                  entry_stale_now,
  output logic [ENTRIES-1:0]                  demand_hit,
  output logic [ENTRIES-1:0]                  return_ready,
  output logic [LANE_W-1:0]                   demand_lane,
  output logic [DMD_ID_W-1:0]                 demand_id,

  // demand response
  output logic                                rsp_valid,
  output logic                                rsp_hit,
  output logic [LANE_W-1:0]                   rsp_lane,
  output logic [DMD_ID_W-1:0]                 rsp_id,

  // events
  output logic                                event_demand_hit,
  output logic                                event_demand_miss,
  output logic                                event_snoop_drop,
  output logic                                event_stale,
  output logic                                event_read_drop,
  output logic                                event_read_error,
  output logic                                event_timeout,

  output logic                                busy
);

  localparam int MACRO_W   = 28;
  localparam int PENDING_W = 7;
  localparam int COUNT_W   = $clog2(ENTRIES + 1);

  logic                                dmd_valid_q;
  logic [LINE_ADDR_W-1:0]              dmd_addr_q;
  logic [LANE_W-1:0]                   dmd_lane_q;
  logic [DMD_ID_W-1:0]                 dmd_id_q;
  logic                                snp_valid_q;
  logic [LINE_ADDR_W-1:0]              snp_addr_q;
  logic                                snp_wb_q;

  logic [ENTRIES-1:0][STATE_W-1:0]     state_q;
  logic [ENTRIES-1:0][STATE_W-1:0]     state_next;
  logic [ENTRIES-1:0][LINE_ADDR_W-1:0] addr_q;
  logic [ENTRIES-1:0][DIR_W-1:0]       dir_q;
  logic [ENTRIES-1:0]                  err_q;
  logic [ENTRIES-1:0]                  stale_q;
  logic [ENTRIES-1:0][TIMEOUT_W-1:0]   age_q;

  logic [ENTRIES-1:0]                  fill_hit;
  logic [ENTRIES-1:0]                  timeout_due;
  logic [ENTRIES-1:0]                  stale_set;
  logic [ENTRIES-1:0]                  fill_taken;
  logic [ENTRIES-1:0]                  fill_drop;
  logic [ENTRIES-1:0]                  fill_error;
  logic [ENTRIES-1:0]                  snoop_drop;
  logic [ENTRIES-1:0]                  timeout_fire;
  logic [ENTRIES-1:0]                  timeout_fire_q;
  logic                                fill_out_of_range;

  logic [PENDING_W-1:0]                timeout_pending_q;
  logic [COUNT_W-1:0]                  timeout_count;

  logic                                wbuf_valid_q;
  logic [ENTRY_W-1:0]                  wbuf_entry_q;
  logic [MACRO_W-1:0]                  wbuf_data_q;
  logic [MACRO_W-1:0]                  alloc_data;
  logic                                wbuf_load;
  logic                                macro_enable;
  logic                                macro_write;
  logic [ENTRY_W-1:0]                  macro_addr;
  logic [MACRO_W-1:0]                  macro_wdata;
  // The upper macro bits are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [MACRO_W-1:0]                  macro_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                                clock_age;
  logic                                clock_fill;
  logic                                clock_wbuf;

  logic                                rsp_valid_q;
  logic                                rsp_hit_q;
  logic [LANE_W-1:0]                   rsp_lane_q;
  logic [DMD_ID_W-1:0]                 rsp_id_q;
  logic [6:0]                          events_q;

  // capture steered demand and snoop
  always_ff @(posedge clock_valid) begin
    dmd_valid_q <= !reset && dmd_valid;
    snp_valid_q <= !reset && snp_valid;
  end

  always_ff @(posedge clock_input) begin
    dmd_addr_q <= dmd_addr;
    dmd_lane_q <= dmd_lane;
    dmd_id_q   <= dmd_id;
    snp_addr_q <= snp_addr;
    snp_wb_q   <= snp_wb;
  end

  // decode fill and timeout
  for (genvar e = 0; e < ENTRIES; e++) begin : g_due
    assign fill_hit[e]    = fill_go && (fill_entry == ENTRY_W'(e));
    assign timeout_due[e] = tick && (age_q[e] >= cfg_timeout);
  end

  assign fill_out_of_range = fill_go && (fill_entry >= ENTRY_W'(ENTRIES));

  // match and next state
  phe_match #(
    .ENTRIES (ENTRIES)
  ) u_match (
    .entry_state  (state_q),
    .entry_addr   (addr_q),
    .dmd_valid    (dmd_valid_q),
    .dmd_addr     (dmd_addr_q),
    .snp_valid    (snp_valid_q),
    .snp_addr     (snp_addr_q),
    .snp_wb       (snp_wb_q),
    .fill_hit     (fill_hit),
    .fill_err     (fill_err),
    .timeout_due  (timeout_due),
    .return_done  (return_done),
    .alloc        (alloc_onehot),
    .state_next   (state_next),
    .demand_hit   (demand_hit),
    .return_ready (return_ready),
    .stale_set    (stale_set),
    .fill_taken   (fill_taken),
    .fill_drop    (fill_drop),
    .fill_error   (fill_error),
    .snoop_drop   (snoop_drop),
    .timeout_fire (timeout_fire)
  );

  // update entry state
  always_ff @(posedge clock_root) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (reset) begin
        state_q[e] <= STATE_FREE;
        stale_q[e] <= 1'b0;
      end else begin
        state_q[e] <= state_next[e];
        stale_q[e] <= !alloc_onehot[e] && (stale_q[e] || stale_set[e]);
      end
    end
  end

  // load entry address at allocation
  for (genvar e = 0; e < ENTRIES; e++) begin : g_addr
    logic                   clock_entry;
    logic [LINE_ADDR_W-1:0] entry_addr_q;

    phe_clock_gate u_gate (
      .clk         (clock_root),
      .enable      (alloc_onehot[e] || reset),
      .test_enable (scan_en),
      .gated_clk   (clock_entry)
    );

    always_ff @(posedge clock_entry) begin
      entry_addr_q <= alloc_flit[LINE_ADDR_W-1:0];
    end

    assign addr_q[e] = entry_addr_q;
  end

  // count age in ticks
  phe_clock_gate u_age_gate (
    .clk         (clock_root),
    .enable      (tick || alloc_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (clock_age)
  );

  always_ff @(posedge clock_age) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc_onehot[e]) begin
        age_q[e] <= '0;
      end else if (tick && age_q[e] != '1) begin
        age_q[e] <= age_q[e] + 1'b1;
      end
    end
  end

  // store fill directory and error
  phe_clock_gate u_fill_gate (
    .clk         (clock_root),
    .enable      (fill_go || reset),
    .test_enable (scan_en),
    .gated_clk   (clock_fill)
  );

  always_ff @(posedge clock_fill) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (fill_taken[e]) begin
        dir_q[e] <= fill_dir;
        err_q[e] <= fill_err;
      end
    end
  end

  // Several entries can time out at one tick, so their events leave one a cycle from a counter.
  always_comb begin
    timeout_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      timeout_count = timeout_count + COUNT_W'(timeout_fire_q[e]);
    end
  end

  always_ff @(posedge clock_root) begin
    if (reset) begin
      timeout_fire_q    <= '0;
      timeout_pending_q <= '0;
    end else begin
      timeout_fire_q    <= timeout_fire;
      timeout_pending_q <= timeout_pending_q
                         + PENDING_W'(timeout_count)
                         - PENDING_W'(timeout_pending_q != '0);
    end
  end

  // write buffer of the tracker macro
  assign alloc_data        = {{(MACRO_W - STREAM_W - REQUESTER_W){1'b0}},
                              alloc_flit[FLIT_W-1:LINE_ADDR_W+REQUESTER_W],
                              alloc_flit[LINE_ADDR_W+REQUESTER_W-1:LINE_ADDR_W]};
  assign write_buffer_full = wbuf_valid_q && tracker_read;
  assign wbuf_load         = alloc_valid && (wbuf_valid_q || tracker_read);

  always_ff @(posedge clock_root) begin
    if (reset) begin
      wbuf_valid_q <= 1'b0;
    end else begin
      wbuf_valid_q <= wbuf_load || (wbuf_valid_q && tracker_read);
    end
  end

  phe_clock_gate u_wbuf_gate (
    .clk         (clock_root),
    .enable      (wbuf_load || reset),
    .test_enable (scan_en),
    .gated_clk   (clock_wbuf)
  );

  always_ff @(posedge clock_wbuf) begin
    wbuf_entry_q <= alloc_entry;
    wbuf_data_q  <= alloc_data;
  end

  // tracker macro port
  assign macro_enable = tracker_read || wbuf_valid_q || alloc_valid;
  assign macro_write  = !tracker_read;
  assign macro_addr   = tracker_read ? read_entry : (wbuf_valid_q ? wbuf_entry_q : alloc_entry);
  assign macro_wdata  = wbuf_valid_q ? wbuf_data_q : alloc_data;

  phe_tracker_ram u_ram (
    .clk    (clock_root),
    .enable (macro_enable),
    .write  (macro_write),
    .addr   (macro_addr),
    .wdata  (macro_wdata),
    .rdata  (macro_rdata)
  );

  assign read_requester = macro_rdata[REQUESTER_W-1:0];
  assign read_stream    = macro_rdata[REQUESTER_W+STREAM_W-1:REQUESTER_W];

  // register demand response
  always_ff @(posedge clock_root) begin
    if (reset) begin
      rsp_valid_q <= 1'b0;
      rsp_hit_q   <= 1'b0;
      rsp_lane_q  <= '0;
      rsp_id_q    <= '0;
    end else begin
      rsp_valid_q <= dmd_valid_q;
      rsp_hit_q   <= dmd_valid_q && (|demand_hit);
      rsp_lane_q  <= dmd_valid_q ? dmd_lane_q : '0;
      rsp_id_q    <= dmd_valid_q ? dmd_id_q : '0;
    end
  end

  // register events
  always_ff @(posedge clock_root) begin
    if (reset) begin
      events_q <= '0;
    end else begin
      events_q[0] <= dmd_valid_q && (|demand_hit);
      events_q[1] <= dmd_valid_q && !(|demand_hit);
      events_q[2] <= |snoop_drop;
      events_q[3] <= |stale_set;
      events_q[4] <= (|fill_drop) || fill_out_of_range;
      events_q[5] <= |fill_error;
      events_q[6] <= timeout_pending_q != '0;
    end
  end

  // entry view
  for (genvar e = 0; e < ENTRIES; e++) begin : g_view
    assign entry_live[e]      = state_q[e] != STATE_FREE;
    assign entry_waiting[e]   = (state_q[e] == STATE_WAIT) || (state_q[e] == STATE_DEMANDED);
    assign entry_stale_now[e] = stale_q[e] || stale_set[e];
  end

  assign entry_addr  = addr_q;
  assign entry_dir   = dir_q;
  assign entry_err   = err_q;
  assign demand_lane = dmd_lane_q;
  assign demand_id   = dmd_id_q;

  assign rsp_valid         = rsp_valid_q;
  assign rsp_hit           = rsp_hit_q;
  assign rsp_lane          = rsp_lane_q;
  assign rsp_id            = rsp_id_q;
  assign event_demand_hit  = events_q[0];
  assign event_demand_miss = events_q[1];
  assign event_snoop_drop  = events_q[2];
  assign event_stale       = events_q[3];
  assign event_read_drop   = events_q[4];
  assign event_read_error  = events_q[5];
  assign event_timeout     = events_q[6];

  // keep the root clock open
  assign busy = (|entry_live)
             || dmd_valid_q
             || snp_valid_q
             || wbuf_valid_q
             || (timeout_pending_q != '0)
             || (|timeout_fire_q)
             || rsp_valid_q
             || (|events_q);

endmodule
