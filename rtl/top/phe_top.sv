// Prefetch-hint engine, one channel
module phe_top
  import phe_pkg::*;
(
  input  logic                          mclk,
  input  logic                          rclk,
  input  logic                          mrst_n,
  input  logic                          rrst_n,
  input  logic                          scan_en,
  input  logic                          scan_mode,
  input  logic [CHAINS-1:0]             scan_in,
  output logic [CHAINS-1:0]             scan_out,

  // mesh hints, north
  input  logic [LANES-1:0]              hint_valid,
  output logic [LANES-1:0]              hint_ready,
  input  logic [LANES*FLIT_W-1:0]       hint_flit,

  // mesh snoops, north
  input  logic [LANES-1:0]              snp_valid,
  output logic [LANES-1:0]              snp_ready,
  input  logic [LANES*LINE_ADDR_W-1:0]  snp_addr,
  input  logic [LANES-1:0]              snp_wb,

  // home-agent demands, east
  input  logic [LANES-1:0]              dmd_valid,
  output logic [LANES-1:0]              dmd_ready,
  input  logic [LANES*LINE_ADDR_W-1:0]  dmd_addr,
  input  logic [LANES*DMD_ID_W-1:0]     dmd_id,

  // demand responses, east
  output logic [LANES-1:0]              dmd_rsp_valid,
  output logic [LANES-1:0]              dmd_rsp_hit,
  output logic [LANES*DMD_ID_W-1:0]     dmd_rsp_id,

  // line returns, east
  output logic                          ret_valid,
  input  logic                          ret_ready,
  output logic [LANE_W-1:0]             ret_lane,
  output logic [DMD_ID_W-1:0]           ret_id,
  output logic                          ret_last,
  output logic [REQUESTER_W-1:0]        ret_requester,
  output logic [STREAM_W-1:0]           ret_stream,
  output logic [DIR_W-1:0]              ret_dir,
  output logic                          ret_err,
  output logic                          ret_stale,
  output logic [BEAT_W-1:0]             ret_data,

  // controller requests, notch west edge
  output logic                          mc_req_valid,
  output logic [LINE_ADDR_W-1:0]        mc_req_addr,
  output logic [TAG_W-1:0]              mc_req_tag,
  input  logic                          mc_req_credit,

  // controller read data, notch north edge
  input  logic                          mc_rd_valid,
  input  logic [TAG_W-1:0]              mc_rd_tag,
  input  logic [DIR_W-1:0]              mc_rd_dir,
  input  logic                          mc_rd_err,
  input  logic [LINE_W-1:0]             mc_rd_data,

  // register port, west
  input  logic                          reg_req,
  output logic                          reg_ack,
  input  logic                          reg_write,
  input  logic [7:0]                    reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic [31:0]                   reg_rdata
);

  localparam int TOP_CHAINS = TOP_MCLK_CHAINS + TOP_RCLK_CHAINS;

  // resets
  logic                          mclk_reset_synced;
  logic                          mclk_reset_stage;
  logic                          top_reset_n;
  logic [SLICES-1:0]             slice_reset_n;
  logic                          accept_enable;
  logic                          rclk_reset_n;

  // steered requests
  logic [SLICES-1:0]             wake;
  logic [SLICES-1:0]             steer_hint_valid;
  logic [SLICES*FLIT_W-1:0]      steer_hint_flit;
  logic [SLICES-1:0]             steer_dmd_valid;
  logic [SLICES*LINE_ADDR_W-1:0] steer_dmd_addr;
  logic [SLICES*LANE_W-1:0]      steer_dmd_lane;
  logic [SLICES*DMD_ID_W-1:0]    steer_dmd_id;
  logic [SLICES-1:0]             steer_snp_valid;
  logic [SLICES*LINE_ADDR_W-1:0] steer_snp_addr;
  logic [SLICES-1:0]             steer_snp_wb;
  logic [LANES-1:0]              hint_accept;

  // read data by side
  logic [SLICES-1:0]             rd_next;
  logic [SLICES-1:0]             rd_valid;
  logic [ENTRY_W-1:0]            west_rd_entry;
  logic [DIR_W-1:0]              west_rd_dir;
  logic                          west_rd_err;
  logic [LINE_W-1:0]             west_rd_data;
  logic [ENTRY_W-1:0]            east_rd_entry;
  logic [DIR_W-1:0]              east_rd_dir;
  logic                          east_rd_err;
  logic [LINE_W-1:0]             east_rd_data;

  // early reads
  logic [SLICES-1:0]             req_valid;
  logic [SLICES-1:0]             req_more;
  logic [SLICES-1:0]             req_grant;
  logic [SLICES-1:0]             req_bus_valid;
  logic [SLICES*LINE_ADDR_W-1:0] req_bus_addr;
  logic [SLICES*ENTRY_W-1:0]     req_bus_entry;
  logic [4:0]                    credits;
  logic                          credit_overflow;

  // demand responses and line returns
  logic [SLICES-1:0]             rsp_valid;
  logic [SLICES-1:0]             rsp_hit;
  logic [SLICES*LANE_W-1:0]      rsp_lane;
  logic [SLICES*DMD_ID_W-1:0]    rsp_id;
  logic [SLICES-1:0]             ret_req;
  logic [SLICES-1:0]             ret_grant;
  logic [SLICES-1:0]             ret_bus_valid;
  logic [SLICES*LANE_W-1:0]      ret_bus_lane;
  logic [SLICES*DMD_ID_W-1:0]    ret_bus_id;
  logic [SLICES-1:0]             ret_bus_last;
  logic [SLICES*REQUESTER_W-1:0] ret_bus_requester;
  logic [SLICES*STREAM_W-1:0]    ret_bus_stream;
  logic [SLICES*DIR_W-1:0]       ret_bus_dir;
  logic [SLICES-1:0]             ret_bus_err;
  logic [SLICES-1:0]             ret_bus_stale;
  logic [SLICES*BEAT_W-1:0]      ret_bus_data;

  // configuration and events
  logic                          cfg_hint_enable;
  logic [TIMEOUT_W-1:0]          cfg_timeout;
  logic                          tick;
  logic [SLICES*EVENTS-1:0]      slice_event;

  // synchronize the mclk reset
  phe_reset_sync u_mclk_reset_sync (
    .clk       (mclk),
    .rst_n_in  (mrst_n),
    .scan_mode (scan_mode),
    .rst_n_out (mclk_reset_synced)
  );

  // The last reset stage has one flop for the top and one beside each slice,
  // so every part of the domain leaves reset on the same edge.
  always_ff @(posedge mclk) begin
    mclk_reset_stage <= mclk_reset_synced;
    top_reset_n <= mclk_reset_stage;
    slice_reset_n <= {SLICES{mclk_reset_stage}};
  end

  // Readies follow the earlier reset stages: low from the cycle after the
  // synchronized reset falls, high again from the cycle in which the domain
  // has left reset.
  assign accept_enable = mclk_reset_synced & mclk_reset_stage;

  // synchronize the register-port reset
  phe_reset_sync u_rclk_reset_sync (
    .clk       (rclk),
    .rst_n_in  (rrst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rclk_reset_n)
  );

  // top chains are stitched after synthesis
  logic [TOP_CHAINS-1:0] unused_top_scan_in;

  assign unused_top_scan_in = scan_in[CHAINS-1 -: TOP_CHAINS];

  // no register holds more than the low byte of a write
  logic [31-TIMEOUT_W:0] unused_reg_wdata;

  assign unused_reg_wdata = reg_wdata[31:TIMEOUT_W];
  assign scan_out[CHAINS-1 -: TOP_CHAINS] = '0;

  phe_steer u_steer (
    .clk              (mclk),
    .rst_n            (top_reset_n),
    .accept_enable    (accept_enable),
    .scan_en          (scan_en),
    .hint_valid       (hint_valid),
    .hint_ready       (hint_ready),
    .hint_flit        (hint_flit),
    .hint_accept      (hint_accept),
    .snp_valid        (snp_valid),
    .snp_ready        (snp_ready),
    .snp_addr         (snp_addr),
    .snp_wb           (snp_wb),
    .dmd_valid        (dmd_valid),
    .dmd_ready        (dmd_ready),
    .dmd_addr         (dmd_addr),
    .dmd_id           (dmd_id),
    .wake             (wake),
    .slice_hint_valid (steer_hint_valid),
    .slice_hint_flit  (steer_hint_flit),
    .slice_dmd_valid  (steer_dmd_valid),
    .slice_dmd_addr   (steer_dmd_addr),
    .slice_dmd_lane   (steer_dmd_lane),
    .slice_dmd_id     (steer_dmd_id),
    .slice_snp_valid  (steer_snp_valid),
    .slice_snp_addr   (steer_snp_addr),
    .slice_snp_wb     (steer_snp_wb)
  );

  phe_read_fanout u_read_fanout (
    .clk         (mclk),
    .rst_n       (top_reset_n),
    .scan_en     (scan_en),
    .mc_rd_valid (mc_rd_valid),
    .mc_rd_tag   (mc_rd_tag),
    .mc_rd_dir   (mc_rd_dir),
    .mc_rd_err   (mc_rd_err),
    .mc_rd_data  (mc_rd_data),
    .rd_next     (rd_next),
    .rd_valid    (rd_valid),
    .west_entry  (west_rd_entry),
    .west_dir    (west_rd_dir),
    .west_err    (west_rd_err),
    .west_data   (west_rd_data),
    .east_entry  (east_rd_entry),
    .east_dir    (east_rd_dir),
    .east_err    (east_rd_err),
    .east_data   (east_rd_data)
  );

  phe_req_arbiter u_req_arbiter (
    .clk             (mclk),
    .rst_n           (top_reset_n),
    .req_valid       (req_valid),
    .req_more        (req_more),
    .req_grant       (req_grant),
    .req_bus_valid   (req_bus_valid),
    .req_bus_addr    (req_bus_addr),
    .req_bus_entry   (req_bus_entry),
    .mc_req_valid    (mc_req_valid),
    .mc_req_addr     (mc_req_addr),
    .mc_req_tag      (mc_req_tag),
    .mc_req_credit   (mc_req_credit),
    .credits         (credits),
    .credit_overflow (credit_overflow)
  );

  phe_return_merge u_return_merge (
    .clk               (mclk),
    .rst_n             (top_reset_n),
    .scan_en           (scan_en),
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
    .rsp_valid         (rsp_valid),
    .rsp_hit           (rsp_hit),
    .rsp_lane          (rsp_lane),
    .rsp_id            (rsp_id),
    .ret_valid         (ret_valid),
    .ret_ready         (ret_ready),
    .ret_lane          (ret_lane),
    .ret_id            (ret_id),
    .ret_last          (ret_last),
    .ret_requester     (ret_requester),
    .ret_stream        (ret_stream),
    .ret_dir           (ret_dir),
    .ret_err           (ret_err),
    .ret_stale         (ret_stale),
    .ret_data          (ret_data),
    .dmd_rsp_valid     (dmd_rsp_valid),
    .dmd_rsp_hit       (dmd_rsp_hit),
    .dmd_rsp_id        (dmd_rsp_id)
  );

  phe_regs u_regs (
    .mclk            (mclk),
    .rclk            (rclk),
    .mrst_n          (top_reset_n),
    .rrst_n          (rclk_reset_n),
    .rrst_n_async    (rrst_n),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata[TIMEOUT_W-1:0]),
    .reg_rdata       (reg_rdata),
    .slice_event     (slice_event),
    .hint_accept     (hint_accept),
    .read_issued     (mc_req_valid),
    .credit_overflow (credit_overflow),
    .credits         (credits),
    .cfg_hint_enable (cfg_hint_enable),
    .cfg_timeout     (cfg_timeout),
    .tick            (tick)
  );

  // slice 0, west side
  phe_slice u_slice_0 (
    .mclk              (mclk),
    .mrst_n            (slice_reset_n[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out          (scan_out[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .wake              (wake[0]),
    .hint_valid        (steer_hint_valid[0]),
    .hint_flit         (steer_hint_flit[0*FLIT_W +: FLIT_W]),
    .dmd_valid         (steer_dmd_valid[0]),
    .dmd_addr          (steer_dmd_addr[0*LINE_ADDR_W +: LINE_ADDR_W]),
    .dmd_lane          (steer_dmd_lane[0*LANE_W +: LANE_W]),
    .dmd_id            (steer_dmd_id[0*DMD_ID_W +: DMD_ID_W]),
    .snp_valid         (steer_snp_valid[0]),
    .snp_addr          (steer_snp_addr[0*LINE_ADDR_W +: LINE_ADDR_W]),
    .snp_wb            (steer_snp_wb[0]),
    .rd_valid          (rd_valid[0]),
    .rd_next           (rd_next[0]),
    .rd_entry          (west_rd_entry),
    .rd_dir            (west_rd_dir),
    .rd_err            (west_rd_err),
    .rd_data           (west_rd_data),
    .req_valid         (req_valid[0]),
    .req_more          (req_more[0]),
    .req_grant         (req_grant[0]),
    .req_bus_valid     (req_bus_valid[0]),
    .req_bus_addr      (req_bus_addr[0*LINE_ADDR_W +: LINE_ADDR_W]),
    .req_bus_entry     (req_bus_entry[0*ENTRY_W +: ENTRY_W]),
    .rsp_valid         (rsp_valid[0]),
    .rsp_hit           (rsp_hit[0]),
    .rsp_lane          (rsp_lane[0*LANE_W +: LANE_W]),
    .rsp_id            (rsp_id[0*DMD_ID_W +: DMD_ID_W]),
    .ret_req           (ret_req[0]),
    .ret_grant         (ret_grant[0]),
    .ret_bus_valid     (ret_bus_valid[0]),
    .ret_bus_lane      (ret_bus_lane[0*LANE_W +: LANE_W]),
    .ret_bus_id        (ret_bus_id[0*DMD_ID_W +: DMD_ID_W]),
    .ret_bus_last      (ret_bus_last[0]),
    .ret_bus_requester (ret_bus_requester[0*REQUESTER_W +: REQUESTER_W]),
    .ret_bus_stream    (ret_bus_stream[0*STREAM_W +: STREAM_W]),
    .ret_bus_dir       (ret_bus_dir[0*DIR_W +: DIR_W]),
    .ret_bus_err       (ret_bus_err[0]),
    .ret_bus_stale     (ret_bus_stale[0]),
    .ret_bus_data      (ret_bus_data[0*BEAT_W +: BEAT_W]),
    .cfg_hint_enable   (cfg_hint_enable),
    .cfg_timeout       (cfg_timeout),
    .tick              (tick),
    .slice_event       (slice_event[0*EVENTS +: EVENTS])
  );

  // slice 1, west side
  phe_slice u_slice_1 (
    .mclk              (mclk),
    .mrst_n            (slice_reset_n[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out          (scan_out[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .wake              (wake[1]),
    .hint_valid        (steer_hint_valid[1]),
    .hint_flit         (steer_hint_flit[1*FLIT_W +: FLIT_W]),
    .dmd_valid         (steer_dmd_valid[1]),
    .dmd_addr          (steer_dmd_addr[1*LINE_ADDR_W +: LINE_ADDR_W]),
    .dmd_lane          (steer_dmd_lane[1*LANE_W +: LANE_W]),
    .dmd_id            (steer_dmd_id[1*DMD_ID_W +: DMD_ID_W]),
    .snp_valid         (steer_snp_valid[1]),
    .snp_addr          (steer_snp_addr[1*LINE_ADDR_W +: LINE_ADDR_W]),
    .snp_wb            (steer_snp_wb[1]),
    .rd_valid          (rd_valid[1]),
    .rd_next           (rd_next[1]),
    .rd_entry          (west_rd_entry),
    .rd_dir            (west_rd_dir),
    .rd_err            (west_rd_err),
    .rd_data           (west_rd_data),
    .req_valid         (req_valid[1]),
    .req_more          (req_more[1]),
    .req_grant         (req_grant[1]),
    .req_bus_valid     (req_bus_valid[1]),
    .req_bus_addr      (req_bus_addr[1*LINE_ADDR_W +: LINE_ADDR_W]),
    .req_bus_entry     (req_bus_entry[1*ENTRY_W +: ENTRY_W]),
    .rsp_valid         (rsp_valid[1]),
    .rsp_hit           (rsp_hit[1]),
    .rsp_lane          (rsp_lane[1*LANE_W +: LANE_W]),
    .rsp_id            (rsp_id[1*DMD_ID_W +: DMD_ID_W]),
    .ret_req           (ret_req[1]),
    .ret_grant         (ret_grant[1]),
    .ret_bus_valid     (ret_bus_valid[1]),
    .ret_bus_lane      (ret_bus_lane[1*LANE_W +: LANE_W]),
    .ret_bus_id        (ret_bus_id[1*DMD_ID_W +: DMD_ID_W]),
    .ret_bus_last      (ret_bus_last[1]),
    .ret_bus_requester (ret_bus_requester[1*REQUESTER_W +: REQUESTER_W]),
    .ret_bus_stream    (ret_bus_stream[1*STREAM_W +: STREAM_W]),
    .ret_bus_dir       (ret_bus_dir[1*DIR_W +: DIR_W]),
    .ret_bus_err       (ret_bus_err[1]),
    .ret_bus_stale     (ret_bus_stale[1]),
    .ret_bus_data      (ret_bus_data[1*BEAT_W +: BEAT_W]),
    .cfg_hint_enable   (cfg_hint_enable),
    .cfg_timeout       (cfg_timeout),
    .tick              (tick),
    .slice_event       (slice_event[1*EVENTS +: EVENTS])
  );

  // slice 2, east side
  phe_slice u_slice_2 (
    .mclk              (mclk),
    .mrst_n            (slice_reset_n[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out          (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .wake              (wake[2]),
    .hint_valid        (steer_hint_valid[2]),
    .hint_flit         (steer_hint_flit[2*FLIT_W +: FLIT_W]),
    .dmd_valid         (steer_dmd_valid[2]),
    .dmd_addr          (steer_dmd_addr[2*LINE_ADDR_W +: LINE_ADDR_W]),
    .dmd_lane          (steer_dmd_lane[2*LANE_W +: LANE_W]),
    .dmd_id            (steer_dmd_id[2*DMD_ID_W +: DMD_ID_W]),
    .snp_valid         (steer_snp_valid[2]),
    .snp_addr          (steer_snp_addr[2*LINE_ADDR_W +: LINE_ADDR_W]),
    .snp_wb            (steer_snp_wb[2]),
    .rd_valid          (rd_valid[2]),
    .rd_next           (rd_next[2]),
    .rd_entry          (east_rd_entry),
    .rd_dir            (east_rd_dir),
    .rd_err            (east_rd_err),
    .rd_data           (east_rd_data),
    .req_valid         (req_valid[2]),
    .req_more          (req_more[2]),
    .req_grant         (req_grant[2]),
    .req_bus_valid     (req_bus_valid[2]),
    .req_bus_addr      (req_bus_addr[2*LINE_ADDR_W +: LINE_ADDR_W]),
    .req_bus_entry     (req_bus_entry[2*ENTRY_W +: ENTRY_W]),
    .rsp_valid         (rsp_valid[2]),
    .rsp_hit           (rsp_hit[2]),
    .rsp_lane          (rsp_lane[2*LANE_W +: LANE_W]),
    .rsp_id            (rsp_id[2*DMD_ID_W +: DMD_ID_W]),
    .ret_req           (ret_req[2]),
    .ret_grant         (ret_grant[2]),
    .ret_bus_valid     (ret_bus_valid[2]),
    .ret_bus_lane      (ret_bus_lane[2*LANE_W +: LANE_W]),
    .ret_bus_id        (ret_bus_id[2*DMD_ID_W +: DMD_ID_W]),
    .ret_bus_last      (ret_bus_last[2]),
    .ret_bus_requester (ret_bus_requester[2*REQUESTER_W +: REQUESTER_W]),
    .ret_bus_stream    (ret_bus_stream[2*STREAM_W +: STREAM_W]),
    .ret_bus_dir       (ret_bus_dir[2*DIR_W +: DIR_W]),
    .ret_bus_err       (ret_bus_err[2]),
    .ret_bus_stale     (ret_bus_stale[2]),
    .ret_bus_data      (ret_bus_data[2*BEAT_W +: BEAT_W]),
    .cfg_hint_enable   (cfg_hint_enable),
    .cfg_timeout       (cfg_timeout),
    .tick              (tick),
    .slice_event       (slice_event[2*EVENTS +: EVENTS])
  );

  // slice 3, east side
  phe_slice u_slice_3 (
    .mclk              (mclk),
    .mrst_n            (slice_reset_n[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out          (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .wake              (wake[3]),
    .hint_valid        (steer_hint_valid[3]),
    .hint_flit         (steer_hint_flit[3*FLIT_W +: FLIT_W]),
    .dmd_valid         (steer_dmd_valid[3]),
    .dmd_addr          (steer_dmd_addr[3*LINE_ADDR_W +: LINE_ADDR_W]),
    .dmd_lane          (steer_dmd_lane[3*LANE_W +: LANE_W]),
    .dmd_id            (steer_dmd_id[3*DMD_ID_W +: DMD_ID_W]),
    .snp_valid         (steer_snp_valid[3]),
    .snp_addr          (steer_snp_addr[3*LINE_ADDR_W +: LINE_ADDR_W]),
    .snp_wb            (steer_snp_wb[3]),
    .rd_valid          (rd_valid[3]),
    .rd_next           (rd_next[3]),
    .rd_entry          (east_rd_entry),
    .rd_dir            (east_rd_dir),
    .rd_err            (east_rd_err),
    .rd_data           (east_rd_data),
    .req_valid         (req_valid[3]),
    .req_more          (req_more[3]),
    .req_grant         (req_grant[3]),
    .req_bus_valid     (req_bus_valid[3]),
    .req_bus_addr      (req_bus_addr[3*LINE_ADDR_W +: LINE_ADDR_W]),
    .req_bus_entry     (req_bus_entry[3*ENTRY_W +: ENTRY_W]),
    .rsp_valid         (rsp_valid[3]),
    .rsp_hit           (rsp_hit[3]),
    .rsp_lane          (rsp_lane[3*LANE_W +: LANE_W]),
    .rsp_id            (rsp_id[3*DMD_ID_W +: DMD_ID_W]),
    .ret_req           (ret_req[3]),
    .ret_grant         (ret_grant[3]),
    .ret_bus_valid     (ret_bus_valid[3]),
    .ret_bus_lane      (ret_bus_lane[3*LANE_W +: LANE_W]),
    .ret_bus_id        (ret_bus_id[3*DMD_ID_W +: DMD_ID_W]),
    .ret_bus_last      (ret_bus_last[3]),
    .ret_bus_requester (ret_bus_requester[3*REQUESTER_W +: REQUESTER_W]),
    .ret_bus_stream    (ret_bus_stream[3*STREAM_W +: STREAM_W]),
    .ret_bus_dir       (ret_bus_dir[3*DIR_W +: DIR_W]),
    .ret_bus_err       (ret_bus_err[3]),
    .ret_bus_stale     (ret_bus_stale[3]),
    .ret_bus_data      (ret_bus_data[3*BEAT_W +: BEAT_W]),
    .cfg_hint_enable   (cfg_hint_enable),
    .cfg_timeout       (cfg_timeout),
    .tick              (tick),
    .slice_event       (slice_event[3*EVENTS +: EVENTS])
  );

  // slice 4, west side
  phe_slice u_slice_4 (
    .mclk              (mclk),
    .mrst_n            (slice_reset_n[4]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[4*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out          (scan_out[4*SLICE_CHAINS +: SLICE_CHAINS]),
    .wake              (wake[4]),
    .hint_valid        (steer_hint_valid[4]),
    .hint_flit         (steer_hint_flit[4*FLIT_W +: FLIT_W]),
    .dmd_valid         (steer_dmd_valid[4]),
    .dmd_addr          (steer_dmd_addr[4*LINE_ADDR_W +: LINE_ADDR_W]),
    .dmd_lane          (steer_dmd_lane[4*LANE_W +: LANE_W]),
    .dmd_id            (steer_dmd_id[4*DMD_ID_W +: DMD_ID_W]),
    .snp_valid         (steer_snp_valid[4]),
    .snp_addr          (steer_snp_addr[4*LINE_ADDR_W +: LINE_ADDR_W]),
    .snp_wb            (steer_snp_wb[4]),
    .rd_valid          (rd_valid[4]),
    .rd_next           (rd_next[4]),
    .rd_entry          (west_rd_entry),
    .rd_dir            (west_rd_dir),
    .rd_err            (west_rd_err),
    .rd_data           (west_rd_data),
    .req_valid         (req_valid[4]),
    .req_more          (req_more[4]),
    .req_grant         (req_grant[4]),
    .req_bus_valid     (req_bus_valid[4]),
    .req_bus_addr      (req_bus_addr[4*LINE_ADDR_W +: LINE_ADDR_W]),
    .req_bus_entry     (req_bus_entry[4*ENTRY_W +: ENTRY_W]),
    .rsp_valid         (rsp_valid[4]),
    .rsp_hit           (rsp_hit[4]),
    .rsp_lane          (rsp_lane[4*LANE_W +: LANE_W]),
    .rsp_id            (rsp_id[4*DMD_ID_W +: DMD_ID_W]),
    .ret_req           (ret_req[4]),
    .ret_grant         (ret_grant[4]),
    .ret_bus_valid     (ret_bus_valid[4]),
    .ret_bus_lane      (ret_bus_lane[4*LANE_W +: LANE_W]),
    .ret_bus_id        (ret_bus_id[4*DMD_ID_W +: DMD_ID_W]),
    .ret_bus_last      (ret_bus_last[4]),
    .ret_bus_requester (ret_bus_requester[4*REQUESTER_W +: REQUESTER_W]),
    .ret_bus_stream    (ret_bus_stream[4*STREAM_W +: STREAM_W]),
    .ret_bus_dir       (ret_bus_dir[4*DIR_W +: DIR_W]),
    .ret_bus_err       (ret_bus_err[4]),
    .ret_bus_stale     (ret_bus_stale[4]),
    .ret_bus_data      (ret_bus_data[4*BEAT_W +: BEAT_W]),
    .cfg_hint_enable   (cfg_hint_enable),
    .cfg_timeout       (cfg_timeout),
    .tick              (tick),
    .slice_event       (slice_event[4*EVENTS +: EVENTS])
  );

  // slice 5, west side
  phe_slice u_slice_5 (
    .mclk              (mclk),
    .mrst_n            (slice_reset_n[5]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out          (scan_out[5*SLICE_CHAINS +: SLICE_CHAINS]),
    .wake              (wake[5]),
    .hint_valid        (steer_hint_valid[5]),
    .hint_flit         (steer_hint_flit[5*FLIT_W +: FLIT_W]),
    .dmd_valid         (steer_dmd_valid[5]),
    .dmd_addr          (steer_dmd_addr[5*LINE_ADDR_W +: LINE_ADDR_W]),
    .dmd_lane          (steer_dmd_lane[5*LANE_W +: LANE_W]),
    .dmd_id            (steer_dmd_id[5*DMD_ID_W +: DMD_ID_W]),
    .snp_valid         (steer_snp_valid[5]),
    .snp_addr          (steer_snp_addr[5*LINE_ADDR_W +: LINE_ADDR_W]),
    .snp_wb            (steer_snp_wb[5]),
    .rd_valid          (rd_valid[5]),
    .rd_next           (rd_next[5]),
    .rd_entry          (west_rd_entry),
    .rd_dir            (west_rd_dir),
    .rd_err            (west_rd_err),
    .rd_data           (west_rd_data),
    .req_valid         (req_valid[5]),
    .req_more          (req_more[5]),
    .req_grant         (req_grant[5]),
    .req_bus_valid     (req_bus_valid[5]),
    .req_bus_addr      (req_bus_addr[5*LINE_ADDR_W +: LINE_ADDR_W]),
    .req_bus_entry     (req_bus_entry[5*ENTRY_W +: ENTRY_W]),
    .rsp_valid         (rsp_valid[5]),
    .rsp_hit           (rsp_hit[5]),
    .rsp_lane          (rsp_lane[5*LANE_W +: LANE_W]),
    .rsp_id            (rsp_id[5*DMD_ID_W +: DMD_ID_W]),
    .ret_req           (ret_req[5]),
    .ret_grant         (ret_grant[5]),
    .ret_bus_valid     (ret_bus_valid[5]),
    .ret_bus_lane      (ret_bus_lane[5*LANE_W +: LANE_W]),
    .ret_bus_id        (ret_bus_id[5*DMD_ID_W +: DMD_ID_W]),
    .ret_bus_last      (ret_bus_last[5]),
    .ret_bus_requester (ret_bus_requester[5*REQUESTER_W +: REQUESTER_W]),
    .ret_bus_stream    (ret_bus_stream[5*STREAM_W +: STREAM_W]),
    .ret_bus_dir       (ret_bus_dir[5*DIR_W +: DIR_W]),
    .ret_bus_err       (ret_bus_err[5]),
    .ret_bus_stale     (ret_bus_stale[5]),
    .ret_bus_data      (ret_bus_data[5*BEAT_W +: BEAT_W]),
    .cfg_hint_enable   (cfg_hint_enable),
    .cfg_timeout       (cfg_timeout),
    .tick              (tick),
    .slice_event       (slice_event[5*EVENTS +: EVENTS])
  );

  // slice 6, west side
  phe_slice u_slice_6 (
    .mclk              (mclk),
    .mrst_n            (slice_reset_n[6]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[6*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out          (scan_out[6*SLICE_CHAINS +: SLICE_CHAINS]),
    .wake              (wake[6]),
    .hint_valid        (steer_hint_valid[6]),
    .hint_flit         (steer_hint_flit[6*FLIT_W +: FLIT_W]),
    .dmd_valid         (steer_dmd_valid[6]),
    .dmd_addr          (steer_dmd_addr[6*LINE_ADDR_W +: LINE_ADDR_W]),
    .dmd_lane          (steer_dmd_lane[6*LANE_W +: LANE_W]),
    .dmd_id            (steer_dmd_id[6*DMD_ID_W +: DMD_ID_W]),
    .snp_valid         (steer_snp_valid[6]),
    .snp_addr          (steer_snp_addr[6*LINE_ADDR_W +: LINE_ADDR_W]),
    .snp_wb            (steer_snp_wb[6]),
    .rd_valid          (rd_valid[6]),
    .rd_next           (rd_next[6]),
    .rd_entry          (west_rd_entry),
    .rd_dir            (west_rd_dir),
    .rd_err            (west_rd_err),
    .rd_data           (west_rd_data),
    .req_valid         (req_valid[6]),
    .req_more          (req_more[6]),
    .req_grant         (req_grant[6]),
    .req_bus_valid     (req_bus_valid[6]),
    .req_bus_addr      (req_bus_addr[6*LINE_ADDR_W +: LINE_ADDR_W]),
    .req_bus_entry     (req_bus_entry[6*ENTRY_W +: ENTRY_W]),
    .rsp_valid         (rsp_valid[6]),
    .rsp_hit           (rsp_hit[6]),
    .rsp_lane          (rsp_lane[6*LANE_W +: LANE_W]),
    .rsp_id            (rsp_id[6*DMD_ID_W +: DMD_ID_W]),
    .ret_req           (ret_req[6]),
    .ret_grant         (ret_grant[6]),
    .ret_bus_valid     (ret_bus_valid[6]),
    .ret_bus_lane      (ret_bus_lane[6*LANE_W +: LANE_W]),
    .ret_bus_id        (ret_bus_id[6*DMD_ID_W +: DMD_ID_W]),
    .ret_bus_last      (ret_bus_last[6]),
    .ret_bus_requester (ret_bus_requester[6*REQUESTER_W +: REQUESTER_W]),
    .ret_bus_stream    (ret_bus_stream[6*STREAM_W +: STREAM_W]),
    .ret_bus_dir       (ret_bus_dir[6*DIR_W +: DIR_W]),
    .ret_bus_err       (ret_bus_err[6]),
    .ret_bus_stale     (ret_bus_stale[6]),
    .ret_bus_data      (ret_bus_data[6*BEAT_W +: BEAT_W]),
    .cfg_hint_enable   (cfg_hint_enable),
    .cfg_timeout       (cfg_timeout),
    .tick              (tick),
    .slice_event       (slice_event[6*EVENTS +: EVENTS])
  );

  // slice 7, west side
  phe_slice u_slice_7 (
    .mclk              (mclk),
    .mrst_n            (slice_reset_n[7]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out          (scan_out[7*SLICE_CHAINS +: SLICE_CHAINS]),
    .wake              (wake[7]),
    .hint_valid        (steer_hint_valid[7]),
    .hint_flit         (steer_hint_flit[7*FLIT_W +: FLIT_W]),
    .dmd_valid         (steer_dmd_valid[7]),
    .dmd_addr          (steer_dmd_addr[7*LINE_ADDR_W +: LINE_ADDR_W]),
    .dmd_lane          (steer_dmd_lane[7*LANE_W +: LANE_W]),
    .dmd_id            (steer_dmd_id[7*DMD_ID_W +: DMD_ID_W]),
    .snp_valid         (steer_snp_valid[7]),
    .snp_addr          (steer_snp_addr[7*LINE_ADDR_W +: LINE_ADDR_W]),
    .snp_wb            (steer_snp_wb[7]),
    .rd_valid          (rd_valid[7]),
    .rd_next           (rd_next[7]),
    .rd_entry          (west_rd_entry),
    .rd_dir            (west_rd_dir),
    .rd_err            (west_rd_err),
    .rd_data           (west_rd_data),
    .req_valid         (req_valid[7]),
    .req_more          (req_more[7]),
    .req_grant         (req_grant[7]),
    .req_bus_valid     (req_bus_valid[7]),
    .req_bus_addr      (req_bus_addr[7*LINE_ADDR_W +: LINE_ADDR_W]),
    .req_bus_entry     (req_bus_entry[7*ENTRY_W +: ENTRY_W]),
    .rsp_valid         (rsp_valid[7]),
    .rsp_hit           (rsp_hit[7]),
    .rsp_lane          (rsp_lane[7*LANE_W +: LANE_W]),
    .rsp_id            (rsp_id[7*DMD_ID_W +: DMD_ID_W]),
    .ret_req           (ret_req[7]),
    .ret_grant         (ret_grant[7]),
    .ret_bus_valid     (ret_bus_valid[7]),
    .ret_bus_lane      (ret_bus_lane[7*LANE_W +: LANE_W]),
    .ret_bus_id        (ret_bus_id[7*DMD_ID_W +: DMD_ID_W]),
    .ret_bus_last      (ret_bus_last[7]),
    .ret_bus_requester (ret_bus_requester[7*REQUESTER_W +: REQUESTER_W]),
    .ret_bus_stream    (ret_bus_stream[7*STREAM_W +: STREAM_W]),
    .ret_bus_dir       (ret_bus_dir[7*DIR_W +: DIR_W]),
    .ret_bus_err       (ret_bus_err[7]),
    .ret_bus_stale     (ret_bus_stale[7]),
    .ret_bus_data      (ret_bus_data[7*BEAT_W +: BEAT_W]),
    .cfg_hint_enable   (cfg_hint_enable),
    .cfg_timeout       (cfg_timeout),
    .tick              (tick),
    .slice_event       (slice_event[7*EVENTS +: EVENTS])
  );

endmodule
