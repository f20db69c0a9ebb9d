// Slice partition
module phe_slice
  import phe_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                   mclk,
  input  logic                   mrst_n,
  input  logic                   scan_en,
  // Scan chains are stitched after synthesis, so the RTL leaves their inputs open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]             scan_out,

  // steered requests
  input  logic                   wake,
  input  logic                   hint_valid,
  input  logic [FLIT_W-1:0]      hint_flit,
  input  logic                   dmd_valid,
  input  logic [LINE_ADDR_W-1:0] dmd_addr,
  input  logic [LANE_W-1:0]      dmd_lane,
  input  logic [DMD_ID_W-1:0]    dmd_id,
  input  logic                   snp_valid,
  input  logic [LINE_ADDR_W-1:0] snp_addr,
  input  logic                   snp_wb,

  // read data
  input  logic                   rd_valid,
  input  logic                   rd_next,
  input  logic [ENTRY_W-1:0]     rd_entry,
  input  logic [DIR_W-1:0]       rd_dir,
  input  logic                   rd_err,
  input  logic [LINE_W-1:0]      rd_data,

  // early reads
  output logic                   req_valid,
  output logic                   req_more,
  input  logic                   req_grant,
  output logic                   req_bus_valid,
  output logic [LINE_ADDR_W-1:0] req_bus_addr,
  output logic [ENTRY_W-1:0]     req_bus_entry,

  // demand responses
  output logic                   rsp_valid,
  output logic                   rsp_hit,
  output logic [LANE_W-1:0]      rsp_lane,
  output logic [DMD_ID_W-1:0]    rsp_id,

  // line returns
  output logic                   ret_req,
  input  logic                   ret_grant,
  output logic                   ret_bus_valid,
  output logic [LANE_W-1:0]      ret_bus_lane,
  output logic [DMD_ID_W-1:0]    ret_bus_id,
  output logic                   ret_bus_last,
  output logic [REQUESTER_W-1:0] ret_bus_requester,
  output logic [STREAM_W-1:0]    ret_bus_stream,
  output logic [DIR_W-1:0]       ret_bus_dir,
  output logic                   ret_bus_err,
  output logic                   ret_bus_stale,
  output logic [BEAT_W-1:0]      ret_bus_data,

  // configuration and events
  input  logic                   cfg_hint_enable,
  input  logic [TIMEOUT_W-1:0]   cfg_timeout,
  input  logic                   tick,
  output logic [EVENTS-1:0]      slice_event
);

  logic reset;
  logic root_enable_q;
  logic clock_root;
  logic clock_input;
  logic clock_valid;

  logic                   cfg_hint_enable_q;
  logic [TIMEOUT_W-1:0]   cfg_timeout_q;
  logic                   tick_q;

  logic [ENTRIES-1:0][LINE_ADDR_W-1:0] entry_addr;
  logic [ENTRIES-1:0]                  entry_live;
  logic [ENTRIES-1:0]                  entry_waiting;
  logic [ENTRIES-1:0][DIR_W-1:0]       entry_dir;
  logic [ENTRIES-1:0]                  entry_err;
  logic [ENTRIES-1:0]                  entry_stale_now;
  logic [ENTRIES-1:0]                  demand_hit;
  logic [ENTRIES-1:0]                  return_ready;
  logic [ENTRIES-1:0]                  return_done;
  logic [LANE_W-1:0]                   demand_lane;
  logic [DMD_ID_W-1:0]                 demand_id;

  logic                   alloc_valid;
  logic [ENTRIES-1:0]     alloc_onehot;
  logic [ENTRY_W-1:0]     alloc_entry;
  logic [FLIT_W-1:0]      alloc_flit;
  logic                   write_buffer_full;

  logic                   fill_go;
  logic [ENTRY_W-1:0]     fill_entry;
  logic [DIR_W-1:0]       fill_dir;
  logic                   fill_err;
  logic                   fill_pending_next;

  logic                   read_request;
  logic [ENTRY_W-1:0]     read_entry;
  logic                   read_go;
  logic                   read_fresh;
  logic [BEAT_W-1:0]      line_low;
  logic [BEAT_W-1:0]      line_high;
  logic [REQUESTER_W-1:0] read_requester;
  logic [STREAM_W-1:0]    read_stream;

  logic                   ingress_busy;
  logic                   tracker_busy;
  logic                   launcher_busy;
  logic                   line_busy;
  logic                   return_busy;

  assign reset = !mrst_n;

  // open the root clock
  always_ff @(posedge mclk) begin
    root_enable_q <= reset
                  || wake
                  || rd_valid
                  || tick_q
                  || ingress_busy
                  || tracker_busy
                  || launcher_busy
                  || line_busy
                  || return_busy;
  end

  phe_clock_gate u_root_gate (
    .clk         (mclk),
    .enable      (root_enable_q || reset),
    .test_enable (scan_en),
    .gated_clk   (clock_root)
  );

  // Input payload registers open on wake alone, one cycle before the root clock follows.
  phe_clock_gate u_input_gate (
    .clk         (mclk),
    .enable      (wake || reset),
    .test_enable (scan_en),
    .gated_clk   (clock_input)
  );

  phe_clock_gate u_valid_gate (
    .clk         (mclk),
    .enable      (wake || rd_valid || root_enable_q || reset),
    .test_enable (scan_en),
    .gated_clk   (clock_valid)
  );

  // register configuration
  always_ff @(posedge clock_valid) begin
    if (reset) begin
      cfg_hint_enable_q <= 1'b0;
      cfg_timeout_q     <= '0;
      tick_q            <= 1'b0;
    end else begin
      cfg_hint_enable_q <= cfg_hint_enable;
      cfg_timeout_q     <= cfg_timeout;
      tick_q            <= tick;
    end
  end

  phe_hint_ingress #(
    .ENTRIES (ENTRIES)
  ) u_ingress (
    .clock_root        (clock_root),
    .clock_input       (clock_input),
    .clock_valid       (clock_valid),
    .reset             (reset),
    .scan_en           (scan_en),
    .hint_valid        (hint_valid),
    .hint_flit         (hint_flit),
    .cfg_hint_enable   (cfg_hint_enable_q),
    .entry_addr        (entry_addr),
    .entry_live        (entry_live),
    .write_buffer_full (write_buffer_full),
    .alloc_valid       (alloc_valid),
    .alloc_onehot      (alloc_onehot),
    .alloc_entry       (alloc_entry),
    .alloc_flit        (alloc_flit),
    .event_repeat      (slice_event[EV_HINT_REPEAT]),
    .event_live        (slice_event[EV_HINT_LIVE]),
    .event_alloc       (slice_event[EV_ALLOC]),
    .event_alloc_full  (slice_event[EV_ALLOC_FULL]),
    .event_wbuf_drop   (slice_event[EV_WBUF_DROP]),
    .busy              (ingress_busy)
  );

  phe_tracker #(
    .ENTRIES (ENTRIES)
  ) u_tracker (
    .clock_root        (clock_root),
    .clock_input       (clock_input),
    .clock_valid       (clock_valid),
    .reset             (reset),
    .scan_en           (scan_en),
    .dmd_valid         (dmd_valid),
    .dmd_addr          (dmd_addr),
    .dmd_lane          (dmd_lane),
    .dmd_id            (dmd_id),
    .snp_valid         (snp_valid),
    .snp_addr          (snp_addr),
    .snp_wb            (snp_wb),
    .cfg_timeout       (cfg_timeout_q),
    .tick              (tick_q),
    .fill_go           (fill_go),
    .fill_entry        (fill_entry),
    .fill_dir          (fill_dir),
    .fill_err          (fill_err),
    .alloc_valid       (alloc_valid),
    .alloc_onehot      (alloc_onehot),
    .alloc_entry       (alloc_entry),
    .alloc_flit        (alloc_flit),
    .write_buffer_full (write_buffer_full),
    .tracker_read      (read_request),
    .read_entry        (read_entry),
    .return_done       (return_done),
    .read_requester    (read_requester),
    .read_stream       (read_stream),
    .entry_addr        (entry_addr),
    .entry_live        (entry_live),
    .entry_waiting     (entry_waiting),
    .entry_dir         (entry_dir),
    .entry_err         (entry_err),
    .entry_stale_now   (entry_stale_now),
    .demand_hit        (demand_hit),
    .return_ready      (return_ready),
    .demand_lane       (demand_lane),
    .demand_id         (demand_id),
    .rsp_valid         (rsp_valid),
    .rsp_hit           (rsp_hit),
    .rsp_lane          (rsp_lane),
    .rsp_id            (rsp_id),
    .event_demand_hit  (slice_event[EV_DMD_HIT]),
    .event_demand_miss (slice_event[EV_DMD_MISS]),
    .event_snoop_drop  (slice_event[EV_SNP_DROP]),
    .event_stale       (slice_event[EV_STALE]),
    .event_read_drop   (slice_event[EV_RD_DROP]),
    .event_read_error  (slice_event[EV_RD_ERR]),
    .event_timeout     (slice_event[EV_TIMEOUT]),
    .busy              (tracker_busy)
  );

  phe_launcher #(
    .ENTRIES (ENTRIES)
  ) u_launcher (
    .clock_root    (clock_root),
    .reset         (reset),
    .scan_en       (scan_en),
    .push          (alloc_valid),
    .push_entry    (alloc_entry),
    .entry_addr    (entry_addr),
    .req_valid     (req_valid),
    .req_more      (req_more),
    .req_grant     (req_grant),
    .req_bus_valid (req_bus_valid),
    .req_bus_addr  (req_bus_addr),
    .req_bus_entry (req_bus_entry),
    .busy          (launcher_busy)
  );

  phe_line_buffer #(
    .ENTRIES (ENTRIES)
  ) u_line_buffer (
    .mclk              (mclk),
    .clock_root        (clock_root),
    .clock_valid       (clock_valid),
    .reset             (reset),
    .scan_en           (scan_en),
    .rd_valid          (rd_valid),
    .rd_entry          (rd_entry),
    .rd_dir            (rd_dir),
    .rd_err            (rd_err),
    .rd_data           (rd_data),
    .entry_waiting     (entry_waiting),
    .fill_go           (fill_go),
    .fill_entry        (fill_entry),
    .fill_dir          (fill_dir),
    .fill_err          (fill_err),
    .fill_pending_next (fill_pending_next),
    .read_request      (read_request),
    .read_entry        (read_entry),
    .read_fresh        (read_fresh),
    .read_go           (read_go),
    .line_low          (line_low),
    .line_high         (line_high),
    .busy              (line_busy)
  );

  phe_slice_return #(
    .ENTRIES (ENTRIES)
  ) u_return (
    .clock_root        (clock_root),
    .reset             (reset),
    .scan_en           (scan_en),
    .return_ready      (return_ready),
    .demand_hit        (demand_hit),
    .demand_lane       (demand_lane),
    .demand_id         (demand_id),
    .entry_dir         (entry_dir),
    .entry_err         (entry_err),
    .entry_stale_now   (entry_stale_now),
    .return_done       (return_done),
    .read_request      (read_request),
    .read_entry        (read_entry),
    .read_go           (read_go),
    .fill_pending_next (fill_pending_next),
    .rd_next           (rd_next),
    .read_fresh        (read_fresh),
    .line_low          (line_low),
    .line_high         (line_high),
    .read_requester    (read_requester),
    .read_stream       (read_stream),
    .ret_req           (ret_req),
    .ret_grant         (ret_grant),
    .ret_bus_valid     (ret_bus_valid),
    .ret_bus_lane      (ret_bus_lane),
    .ret_bus_id        (ret_bus_id),
    .ret_bus_last      (ret_bus_last),
    .ret_bus_requester (ret_bus_requester),
    .ret_bus_stream    (ret_bus_stream),
    .ret_bus_dir       (ret_bus_dir),
    .ret_bus_err       (ret_bus_err),
    .ret_bus_stale     (ret_bus_stale),
    .ret_bus_data      (ret_bus_data),
    .busy              (return_busy)
  );

  assign scan_out = '0;

endmodule
