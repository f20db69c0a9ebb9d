// Line return
module phe_slice_return
  import phe_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                          clock_root,
  input  logic                          reset,
  input  logic                          scan_en,

  // entries from the tracker
  input  logic [ENTRIES-1:0]            return_ready,
  input  logic [ENTRIES-1:0]            demand_hit,
  input  logic [LANE_W-1:0]             demand_lane,
  input  logic [DMD_ID_W-1:0]           demand_id,
  input  logic [ENTRIES-1:0][DIR_W-1:0] entry_dir,
  input  logic [ENTRIES-1:0]            entry_err,
  input  logic [ENTRIES-1:0]            entry_stale_now,
  output logic [ENTRIES-1:0]            return_done,

  // macro reads
  output logic                          read_request,
  output logic [ENTRY_W-1:0]            read_entry,
  input  logic                          read_go,
  input  logic                          fill_pending_next,
  input  logic                          rd_next,
  output logic                          read_fresh,
  input  logic [BEAT_W-1:0]             line_low,
  input  logic [BEAT_W-1:0]             line_high,
  input  logic [REQUESTER_W-1:0]        read_requester,
  input  logic [STREAM_W-1:0]           read_stream,

  // return port
  output logic                          ret_req,
  input  logic                          ret_grant,
  output logic                          ret_bus_valid,
  output logic [LANE_W-1:0]             ret_bus_lane,
  output logic [DMD_ID_W-1:0]           ret_bus_id,
  output logic                          ret_bus_last,
  output logic [REQUESTER_W-1:0]        ret_bus_requester,
  output logic [STREAM_W-1:0]           ret_bus_stream,
  output logic [DIR_W-1:0]              ret_bus_dir,
  output logic                          ret_bus_err,
  output logic                          ret_bus_stale,
  output logic [BEAT_W-1:0]             ret_bus_data,

  output logic                          busy
);

  logic [ENTRIES-1:0][LANE_W-1:0]   lane_q;
  logic [ENTRIES-1:0][DMD_ID_W-1:0] id_q;

  logic [ENTRIES-1:0]               ready_q;
  logic [ENTRIES-1:0]               ready_next;
  logic [ENTRIES-1:0]               pick;
  logic                             ready_any;
  logic [ENTRIES-1:0]               after_last_q;
  logic [ENTRIES-1:0]               after_pick;

  logic [LANE_W-1:0]                pick_lane;
  logic [DMD_ID_W-1:0]              pick_id;
  logic [DIR_W-1:0]                 pick_dir;
  logic                             pick_err;

  logic                             slot_busy_q;
  logic                             slot_busy_next;
  logic [ENTRIES-1:0]               slot_onehot_q;
  logic [LANE_W-1:0]                slot_lane_q;
  logic [DMD_ID_W-1:0]              slot_id_q;
  logic [DIR_W-1:0]                 slot_dir_q;
  logic                             slot_err_q;
  logic                             clock_slot;
  logic                             read_fresh_q;
  logic [REQUESTER_W-1:0]           slot_requester_q;
  logic [STREAM_W-1:0]              slot_stream_q;
  logic                             clock_source;

  logic                             send_first;
  logic                             send_second_q;
  logic                             stale_now;
  logic [REQUESTER_W-1:0]           first_requester;
  logic [STREAM_W-1:0]              first_stream;

  logic                             ret_req_q;
  logic                             ret_bus_valid_q;
  logic                             ret_bus_last_q;
  logic [LANE_W-1:0]                ret_bus_lane_q;
  logic [DMD_ID_W-1:0]              ret_bus_id_q;
  logic [REQUESTER_W-1:0]           ret_bus_requester_q;
  logic [STREAM_W-1:0]              ret_bus_stream_q;
  logic [DIR_W-1:0]                 ret_bus_dir_q;
  logic                             ret_bus_err_q;
  logic                             ret_bus_stale_q;
  logic [BEAT_W-1:0]                ret_bus_data_q;

  // store demand lane and identifier at a hit
  for (genvar e = 0; e < ENTRIES; e++) begin : g_demand
    logic                clock_demand;
    logic [LANE_W-1:0]   entry_lane_q;
    logic [DMD_ID_W-1:0] entry_id_q;

    phe_clock_gate u_gate (
      .clk         (clock_root),
      .enable      (demand_hit[e] || reset),
      .test_enable (scan_en),
      .gated_clk   (clock_demand)
    );

    always_ff @(posedge clock_demand) begin
      entry_lane_q <= demand_lane;
      entry_id_q   <= demand_id;
    end

    assign lane_q[e] = entry_lane_q;
    assign id_q[e]   = entry_id_q;
  end

  // Round robin over the entries: pick the lowest ready entry above the one
  // read last, else the lowest ready entry. A waiting line is so passed by at
  // most ENTRIES - 1 others. A read that loses the macro port is requested
  // again in the next cycle, and may then take another entry.
  always_comb begin
    logic found_after;
    logic found;
    logic [ENTRIES-1:0] pick_after;
    logic [ENTRIES-1:0] pick_any;
    found_after = 1'b0;
    found       = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      pick_after[e] = ready_q[e] && after_last_q[e] && !found_after;
      found_after   = found_after || (ready_q[e] && after_last_q[e]);
      pick_any[e]   = ready_q[e] && !found;
      found         = found || ready_q[e];
    end
    pick      = found_after ? pick_after : pick_any;
    ready_any = found;
  end

  // the entries above the one picked
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      after_pick[e] = seen;
      seen          = seen || pick[e];
    end
  end

  always_comb begin
    read_entry = '0;
    pick_lane  = '0;
    pick_id    = '0;
    pick_dir   = '0;
    pick_err   = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (pick[e]) begin
        read_entry = read_entry | ENTRY_W'(e);
        pick_lane  = pick_lane | lane_q[e];
        pick_id    = pick_id | id_q[e];
        pick_dir   = pick_dir | entry_dir[e];
        pick_err   = pick_err | entry_err[e];
      end
    end
  end

  assign read_request = !slot_busy_q && ready_any;

  // track ready entries and the slot
  assign send_first     = ret_grant && slot_busy_q;
  assign slot_busy_next = (slot_busy_q && !send_first) || read_go;
  assign ready_next     = (ready_q & ~(pick & {ENTRIES{read_go}})) | return_ready;

  // A read is not announced when a fill arrives while another waits, because that fill takes the port
  // from the read and a grant must never find the line missing.
  always_ff @(posedge clock_root) begin
    if (reset) begin
      ready_q       <= '0;
      after_last_q  <= '0;
      slot_busy_q   <= 1'b0;
      read_fresh_q  <= 1'b0;
      send_second_q <= 1'b0;
      ret_req_q     <= 1'b0;
    end else begin
      ready_q       <= ready_next;
      if (read_go) begin
        after_last_q <= after_pick;
      end
      slot_busy_q   <= slot_busy_next;
      read_fresh_q  <= read_go;
      send_second_q <= send_first;
      ret_req_q     <= slot_busy_next || ((|ready_next) && !(fill_pending_next && rd_next));
    end
  end

  // register the slot at the read
  phe_clock_gate u_slot_gate (
    .clk         (clock_root),
    .enable      (read_go || reset),
    .test_enable (scan_en),
    .gated_clk   (clock_slot)
  );

  always_ff @(posedge clock_slot) begin
    if (reset) begin
      slot_onehot_q <= '0;
    end else begin
      slot_onehot_q <= pick;
    end
    slot_lane_q <= pick_lane;
    slot_id_q   <= pick_id;
    slot_dir_q  <= pick_dir;
    slot_err_q  <= pick_err;
  end

  // capture requester and stream after the read
  phe_clock_gate u_source_gate (
    .clk         (clock_root),
    .enable      (read_fresh_q || reset),
    .test_enable (scan_en),
    .gated_clk   (clock_source)
  );

  always_ff @(posedge clock_source) begin
    slot_requester_q <= read_requester;
    slot_stream_q    <= read_stream;
  end

  assign first_requester = read_fresh_q ? read_requester : slot_requester_q;
  assign first_stream    = read_fresh_q ? read_stream : slot_stream_q;
  assign stale_now       = |(slot_onehot_q & entry_stale_now);

  // drive the two beats
  always_ff @(posedge clock_root) begin
    if (reset) begin
      ret_bus_valid_q     <= 1'b0;
      ret_bus_last_q      <= 1'b0;
      ret_bus_lane_q      <= '0;
      ret_bus_id_q        <= '0;
      ret_bus_requester_q <= '0;
      ret_bus_stream_q    <= '0;
      ret_bus_dir_q       <= '0;
      ret_bus_err_q       <= 1'b0;
      ret_bus_stale_q     <= 1'b0;
      ret_bus_data_q      <= '0;
    end else if (send_first) begin
      ret_bus_valid_q     <= 1'b1;
      ret_bus_last_q      <= 1'b0;
      ret_bus_lane_q      <= slot_lane_q;
      ret_bus_id_q        <= slot_id_q;
      ret_bus_requester_q <= first_requester;
      ret_bus_stream_q    <= first_stream;
      ret_bus_dir_q       <= slot_dir_q;
      ret_bus_err_q       <= slot_err_q;
      ret_bus_stale_q     <= stale_now;
      ret_bus_data_q      <= line_low;
    end else if (send_second_q) begin
      ret_bus_valid_q     <= 1'b1;
      ret_bus_last_q      <= 1'b1;
      ret_bus_stale_q     <= stale_now;
      ret_bus_data_q      <= line_high;
    end else begin
      ret_bus_valid_q     <= 1'b0;
      ret_bus_last_q      <= 1'b0;
      ret_bus_lane_q      <= '0;
      ret_bus_id_q        <= '0;
      ret_bus_requester_q <= '0;
      ret_bus_stream_q    <= '0;
      ret_bus_dir_q       <= '0;
      ret_bus_err_q       <= 1'b0;
      ret_bus_stale_q     <= 1'b0;
      ret_bus_data_q      <= '0;
    end
  end

  // free the entry once beat 1 is loaded
  assign return_done = slot_onehot_q & {ENTRIES{send_second_q}};
  assign read_fresh  = read_fresh_q;

  assign ret_req           = ret_req_q;
  assign ret_bus_valid     = ret_bus_valid_q;
  assign ret_bus_lane      = ret_bus_lane_q;
  assign ret_bus_id        = ret_bus_id_q;
  assign ret_bus_last      = ret_bus_last_q;
  assign ret_bus_requester = ret_bus_requester_q;
  assign ret_bus_stream    = ret_bus_stream_q;
  assign ret_bus_dir       = ret_bus_dir_q;
  assign ret_bus_err       = ret_bus_err_q;
  assign ret_bus_stale     = ret_bus_stale_q;
  assign ret_bus_data      = ret_bus_data_q;

  assign busy = ready_any || slot_busy_q || read_fresh_q || send_second_q || ret_req_q || ret_bus_valid_q;

endmodule
