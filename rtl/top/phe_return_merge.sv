// Line return merge and demand response routing
module phe_return_merge
  import phe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // slice returns
  input  logic [SLICES-1:0]             ret_req,
  output logic [SLICES-1:0]             ret_grant,
  input  logic [SLICES-1:0]             ret_bus_valid,
  input  logic [SLICES*LANE_W-1:0]      ret_bus_lane,
  input  logic [SLICES*DMD_ID_W-1:0]    ret_bus_id,
  input  logic [SLICES-1:0]             ret_bus_last,
  input  logic [SLICES*REQUESTER_W-1:0] ret_bus_requester,
  input  logic [SLICES*STREAM_W-1:0]    ret_bus_stream,
  input  logic [SLICES*DIR_W-1:0]       ret_bus_dir,
  input  logic [SLICES-1:0]             ret_bus_err,
  input  logic [SLICES-1:0]             ret_bus_stale,
  input  logic [SLICES*BEAT_W-1:0]      ret_bus_data,

  // slice demand responses
  input  logic [SLICES-1:0]             rsp_valid,
  input  logic [SLICES-1:0]             rsp_hit,
  input  logic [SLICES*LANE_W-1:0]      rsp_lane,
  input  logic [SLICES*DMD_ID_W-1:0]    rsp_id,

  // east port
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
  output logic [LANES-1:0]              dmd_rsp_valid,
  output logic [LANES-1:0]              dmd_rsp_hit,
  output logic [LANES*DMD_ID_W-1:0]     dmd_rsp_id
);

  localparam int BEAT_FIELDS_W = LANE_W + DMD_ID_W + 1 + REQUESTER_W + STREAM_W + DIR_W + 1 + 1 + BEAT_W;
  localparam int STORE_DEPTH = 3;
  localparam logic [2:0] QUEUE_DEPTH = 3'd4;

  logic                     beat_valid;
  logic [BEAT_FIELDS_W-1:0] beat;
  logic [BEAT_FIELDS_W-1:0] out_beat;
  logic [BEAT_FIELDS_W-1:0] store [STORE_DEPTH];
  logic [STORE_DEPTH-1:0]   store_read_pointer;
  logic [STORE_DEPTH-1:0]   store_write_pointer;
  logic [1:0]               store_count;
  logic                     pop;
  logic                     out_free;
  logic                     out_from_store;
  logic                     out_from_beat;
  logic                     store_write;
  logic [BEAT_FIELDS_W-1:0] store_head;
  logic [2:0]               reserved;
  logic                     grant_enable;
  logic [SLICES-1:0]        winner;
  logic [SLICES-1:0]        grant_next;
  logic                     out_clock_enable;
  logic                     out_clk;

  // merge the slice buses, one beat a cycle at most
  always_comb begin
    beat_valid = 1'b0;
    beat = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      beat_valid = beat_valid | ret_bus_valid[slice];
      beat = beat | {ret_bus_lane[slice*LANE_W +: LANE_W],
                     ret_bus_id[slice*DMD_ID_W +: DMD_ID_W],
                     ret_bus_last[slice],
                     ret_bus_requester[slice*REQUESTER_W +: REQUESTER_W],
                     ret_bus_stream[slice*STREAM_W +: STREAM_W],
                     ret_bus_dir[slice*DIR_W +: DIR_W],
                     ret_bus_err[slice],
                     ret_bus_stale[slice],
                     ret_bus_data[slice*BEAT_W +: BEAT_W]};
    end
  end

  // queue moves
  assign pop = ret_valid & ret_ready;
  assign out_free = ~ret_valid | pop;
  assign out_from_store = out_free & (store_count != 2'd0);
  assign out_from_beat = out_free & (store_count == 2'd0) & beat_valid;
  assign store_write = beat_valid & ~out_from_beat;

  always_comb begin
    store_head = '0;
    for (int slot = 0; slot < STORE_DEPTH; slot++) begin
      store_head = store_head | ({BEAT_FIELDS_W{store_read_pointer[slot]}} & store[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      store_count <= 2'd0;
      store_read_pointer <= 3'b001;
      store_write_pointer <= 3'b001;
    end else begin
      ret_valid <= (ret_valid & ~pop) | out_from_store | out_from_beat;
      store_count <= store_count + {1'b0, store_write} - {1'b0, out_from_store};
      if (out_from_store) begin
        store_read_pointer <= {store_read_pointer[STORE_DEPTH-2:0], store_read_pointer[STORE_DEPTH-1]};
      end
      if (store_write) begin
        store_write_pointer <= {store_write_pointer[STORE_DEPTH-2:0], store_write_pointer[STORE_DEPTH-1]};
      end
    end
  end

  // store slots, each clocked only when written
  for (genvar slot = 0; slot < STORE_DEPTH; slot++) begin : g_store
    logic                     slot_clock_enable;
    logic                     slot_clk;
    logic [BEAT_FIELDS_W-1:0] slot_beat;

    assign slot_clock_enable = (store_write & store_write_pointer[slot]) | ~rst_n;

    phe_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_clock_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_beat <= beat;
    end

    assign store[slot] = slot_beat;
  end

  // output register
  assign out_clock_enable = out_from_store | out_from_beat | ~rst_n;

  phe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (out_from_store) begin
      out_beat <= store_head;
    end else begin
      out_beat <= beat;
    end
  end

  assign {ret_lane, ret_id, ret_last, ret_requester, ret_stream, ret_dir, ret_err, ret_stale, ret_data} = out_beat;

  // Beats held or granted; a grant reserves room for both beats of its line.
  // The port's pop of this cycle counts, so a steady stream keeps full rate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 3'd0;
    end else begin
      reserved <= reserved + (|grant_next ? 3'd2 : 3'd0) - {2'b0, pop};
    end
  end

  // grants at least two cycles apart
  assign grant_enable = ~(|ret_grant) & ((reserved + 3'd2 <= QUEUE_DEPTH) | ((reserved + 3'd1 == QUEUE_DEPTH) & pop));

  phe_round_robin #(
    .WIDTH (SLICES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (ret_req),
    .advance (grant_enable),
    .winner  (winner)
  );

  assign grant_next = {SLICES{grant_enable}} & winner;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_grant <= '0;
    end else begin
      ret_grant <= grant_next;
    end
  end

  // route responses to their lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dmd_rsp_valid <= '0;
      dmd_rsp_hit <= '0;
      dmd_rsp_id <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic                valid_sum;
        logic                hit_sum;
        logic [DMD_ID_W-1:0] id_sum;
        valid_sum = 1'b0;
        hit_sum = 1'b0;
        id_sum = '0;
        for (int slice = 0; slice < SLICES; slice++) begin
          logic selected;
          selected = rsp_valid[slice] & (rsp_lane[slice*LANE_W +: LANE_W] == LANE_W'(lane));
          valid_sum = valid_sum | selected;
          hit_sum = hit_sum | (selected & rsp_hit[slice]);
          id_sum = id_sum | ({DMD_ID_W{selected}} & rsp_id[slice*DMD_ID_W +: DMD_ID_W]);
        end
        dmd_rsp_valid[lane] <= valid_sum;
        dmd_rsp_hit[lane] <= hit_sum;
        dmd_rsp_id[lane*DMD_ID_W +: DMD_ID_W] <= id_sum;
      end
    end
  end

endmodule
