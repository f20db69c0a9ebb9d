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
  localparam logic [SLICES-1:0] EAST_SLICES = SLICES'(8'b0000_1100);

  logic                     first_beat_due;
  logic                     second_beat_due;
  logic                     beat_valid;
  logic [BEAT_FIELDS_W-1:0] slice_beat [SLICES];
  logic [BEAT_FIELDS_W-1:0] west_beat;
  logic [BEAT_FIELDS_W-1:0] east_beat;
  logic [BEAT_FIELDS_W-1:0] arrival_beat;
  logic                     arrival_valid;
  logic                     arrival_clock_enable;
  logic                     arrival_clk;
  logic [BEAT_FIELDS_W-1:0] store [STORE_DEPTH];
  logic [STORE_DEPTH-1:0]   store_read_pointer;
  logic [STORE_DEPTH-1:0]   store_write_pointer;
  logic [1:0]               store_count;
  logic [1:0]               store_count_next;
  logic                     store_valid;
  logic                     pop;
  logic                     arrival_leaves;
  logic                     arrival_stays;
  logic                     store_read;
  logic                     store_write;
  logic [BEAT_FIELDS_W-1:0] store_head;
  logic [2:0]               reserved;
  logic                     grant_enable;
  logic [SLICES-1:0]        winner;
  logic [SLICES-1:0]        grant_next;

  // Beats arrive one and two cycles after the grant, so their valid comes
  // from the grant register here and not from the far slice buses.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_beat_due <= 1'b0;
      second_beat_due <= 1'b0;
    end else begin
      first_beat_due <= |ret_grant;
      second_beat_due <= first_beat_due;
    end
  end

  assign beat_valid = first_beat_due | second_beat_due;

  // bus valids are implied by the grant
  logic [SLICES-1:0] unused_ret_bus_valid;

  assign unused_ret_bus_valid = ret_bus_valid;

  // Merge each side's buses close to its slices and join the two sides at
  // the arrival register. Nothing else lies on this path, because the far
  // slices use most of the cycle in wire.
  always_comb begin
    west_beat = '0;
    east_beat = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_beat[slice] = {ret_bus_lane[slice*LANE_W +: LANE_W],
                           ret_bus_id[slice*DMD_ID_W +: DMD_ID_W],
                           ret_bus_last[slice],
                           ret_bus_requester[slice*REQUESTER_W +: REQUESTER_W],
                           ret_bus_stream[slice*STREAM_W +: STREAM_W],
                           ret_bus_dir[slice*DIR_W +: DIR_W],
                           ret_bus_err[slice],
                           ret_bus_stale[slice],
                           ret_bus_data[slice*BEAT_W +: BEAT_W]};
      if (EAST_SLICES[slice]) begin
        east_beat = east_beat | slice_beat[slice];
      end else begin
        west_beat = west_beat | slice_beat[slice];
      end
    end
  end

  // arrival register, clocked only for a beat
  assign arrival_clock_enable = beat_valid | ~rst_n;

  phe_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (arrival_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_beat <= west_beat | east_beat;
  end

  // The port shows the oldest beat: the store head while the store holds
  // one, else the arrival register. A held arrival moves into the store when
  // the next beat comes.
  assign pop = ret_valid & ret_ready;
  assign store_read = pop & store_valid;
  assign arrival_leaves = pop & ~store_valid;
  assign arrival_stays = arrival_valid & ~arrival_leaves;
  assign store_write = beat_valid & arrival_stays;
  assign store_count_next = store_count + {1'b0, store_write} - {1'b0, store_read};

  always_comb begin
    store_head = '0;
    for (int slot = 0; slot < STORE_DEPTH; slot++) begin
      store_head = store_head | ({BEAT_FIELDS_W{store_read_pointer[slot]}} & store[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
      store_count <= 2'd0;
      store_valid <= 1'b0;
      ret_valid <= 1'b0;
      store_read_pointer <= 3'b001;
      store_write_pointer <= 3'b001;
    end else begin
      arrival_valid <= beat_valid | arrival_stays;
      store_count <= store_count_next;
      store_valid <= store_count_next != 2'd0;
      ret_valid <= beat_valid | arrival_stays | (store_count_next != 2'd0);
      if (store_read) begin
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
      slot_beat <= arrival_beat;
    end

    assign store[slot] = slot_beat;
  end

  // port fields
  assign {ret_lane, ret_id, ret_last, ret_requester, ret_stream, ret_dir, ret_err, ret_stale, ret_data}
    = store_valid ? store_head : arrival_beat;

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

  // Route responses to their lanes, each side's slices merged first as for
  // the returns.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dmd_rsp_valid <= '0;
      dmd_rsp_hit <= '0;
      dmd_rsp_id <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic                west_valid;
        logic                west_hit;
        logic [DMD_ID_W-1:0] west_id;
        logic                east_valid;
        logic                east_hit;
        logic [DMD_ID_W-1:0] east_id;
        west_valid = 1'b0;
        west_hit = 1'b0;
        west_id = '0;
        east_valid = 1'b0;
        east_hit = 1'b0;
        east_id = '0;
        for (int slice = 0; slice < SLICES; slice++) begin
          logic selected;
          selected = rsp_valid[slice] & (rsp_lane[slice*LANE_W +: LANE_W] == LANE_W'(lane));
          if (EAST_SLICES[slice]) begin
            east_valid = east_valid | selected;
            east_hit = east_hit | (selected & rsp_hit[slice]);
            east_id = east_id | ({DMD_ID_W{selected}} & rsp_id[slice*DMD_ID_W +: DMD_ID_W]);
          end else begin
            west_valid = west_valid | selected;
            west_hit = west_hit | (selected & rsp_hit[slice]);
            west_id = west_id | ({DMD_ID_W{selected}} & rsp_id[slice*DMD_ID_W +: DMD_ID_W]);
          end
        end
        dmd_rsp_valid[lane] <= west_valid | east_valid;
        dmd_rsp_hit[lane] <= west_hit | east_hit;
        dmd_rsp_id[lane*DMD_ID_W +: DMD_ID_W] <= west_id | east_id;
      end
    end
  end

endmodule
