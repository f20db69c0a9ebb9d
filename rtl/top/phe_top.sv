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

endmodule
