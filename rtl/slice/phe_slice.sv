// Slice partition
module phe_slice
  import phe_pkg::*;
#(
  parameter int ENTRIES = 40
) (
  input  logic                   mclk,
  input  logic                   mrst_n,
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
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

endmodule
