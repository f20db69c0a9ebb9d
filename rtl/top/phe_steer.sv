// Lane queues and steering to the slices
module phe_steer
  import phe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          accept_enable,
  input  logic                          scan_en,

  // hints
  input  logic [LANES-1:0]              hint_valid,
  output logic [LANES-1:0]              hint_ready,
  input  logic [LANES*FLIT_W-1:0]       hint_flit,
  output logic [LANES-1:0]              hint_accept,

  // snoops
  input  logic [LANES-1:0]              snp_valid,
  output logic [LANES-1:0]              snp_ready,
  input  logic [LANES*LINE_ADDR_W-1:0]  snp_addr,
  input  logic [LANES-1:0]              snp_wb,

  // demands
  input  logic [LANES-1:0]              dmd_valid,
  output logic [LANES-1:0]              dmd_ready,
  input  logic [LANES*LINE_ADDR_W-1:0]  dmd_addr,
  input  logic [LANES*DMD_ID_W-1:0]     dmd_id,

  // steered requests, one set per slice
  output logic [SLICES-1:0]             wake,
  output logic [SLICES-1:0]             slice_hint_valid,
  output logic [SLICES*FLIT_W-1:0]      slice_hint_flit,
  output logic [SLICES-1:0]             slice_dmd_valid,
  output logic [SLICES*LINE_ADDR_W-1:0] slice_dmd_addr,
  output logic [SLICES*LANE_W-1:0]      slice_dmd_lane,
  output logic [SLICES*DMD_ID_W-1:0]    slice_dmd_id,
  output logic [SLICES-1:0]             slice_snp_valid,
  output logic [SLICES*LINE_ADDR_W-1:0] slice_snp_addr,
  output logic [SLICES-1:0]             slice_snp_wb
);

  localparam int SLOTS = 2 * LANES;
  localparam int HINT_W = SLICES + FLIT_W;
  localparam int DMD_W = SLICES + DMD_ID_W + LINE_ADDR_W;
  localparam int SNP_W = SLICES + 1 + LINE_ADDR_W;

  // per-lane home slices, one-hot
  logic [SLICES-1:0]      hint_in_slice [LANES];
  logic [SLICES-1:0]      dmd_in_slice [LANES];
  logic [SLICES-1:0]      snp_in_slice [LANES];

  // lane queue contents
  logic [HINT_W-1:0]      hint_in_data [LANES];
  logic [HINT_W-1:0]      hint_head [LANES];
  logic [HINT_W-1:0]      hint_second [LANES];
  logic [LANES-1:0]       hint_head_valid;
  logic [LANES-1:0]       hint_second_valid;
  logic [LANES-1:0]       hint_push;
  logic [LANES-1:0]       hint_pop;

  logic [DMD_W-1:0]       dmd_in_data [LANES];
  logic [DMD_W-1:0]       dmd_head [LANES];
  logic [DMD_W-1:0]       dmd_second [LANES];
  logic [LANES-1:0]       dmd_head_valid;
  logic [LANES-1:0]       dmd_second_valid;
  logic [LANES-1:0]       dmd_push;
  logic [LANES-1:0]       dmd_pop;
  logic [LANES-1:0]       dmd_head_from_input;
  logic [LANES-1:0]       dmd_head_from_second;
  logic [LANES-1:0]       dmd_second_from_input;

  logic [SNP_W-1:0]       snp_in_data [LANES];
  logic [SNP_W-1:0]       snp_head [LANES];
  logic [SNP_W-1:0]       snp_second [LANES];
  logic [LANES-1:0]       snp_head_valid;
  logic [LANES-1:0]       snp_second_valid;
  logic [LANES-1:0]       snp_push;
  logic [LANES-1:0]       snp_pop;
  logic [LANES-1:0]       snp_head_from_input;
  logic [LANES-1:0]       snp_head_from_second;
  logic [LANES-1:0]       snp_second_from_input;

  // ordering between demands and snoops, slot = 2 * lane + position
  logic [SLOTS-1:0]       dmd_waits [SLOTS];
  logic [SLOTS-1:0]       dmd_waits_next [SLOTS];
  logic [SLOTS-1:0]       snp_waits [SLOTS];
  logic [SLOTS-1:0]       snp_waits_next [SLOTS];
  logic [SLOTS-1:0]       dmd_slot_new;
  logic [SLOTS-1:0]       dmd_slot_kept;
  logic [SLOTS-1:0]       dmd_slot_shifted;
  logic [SLOTS-1:0]       snp_slot_new;
  logic [SLOTS-1:0]       snp_slot_kept;
  logic [SLOTS-1:0]       snp_slot_shifted;
  logic [SLOTS-1:0]       dmd_same_slice [LANES];
  logic [SLOTS-1:0]       snp_same_slice [LANES];

  // steering decisions
  logic [LANES-1:0]       snp_free;
  logic [LANES-1:0]       snp_free_next;
  logic [LANES-1:0]       snp_eligible;
  logic [LANES-1:0]       dmd_eligible;
  logic [LANES-1:0]       hint_request [SLICES];
  logic [LANES-1:0]       dmd_request [SLICES];
  logic [LANES-1:0]       snp_request [SLICES];
  logic [LANES-1:0]       hint_grant [SLICES];
  logic [LANES-1:0]       dmd_grant [SLICES];
  logic [LANES-1:0]       snp_grant [SLICES];
  logic [SLICES-1:0]      wake_next;

  // lane queues with the home slice stored at capture
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [SLICE_W-1:0] hint_home;
    logic [SLICE_W-1:0] dmd_home;
    logic [SLICE_W-1:0] snp_home;

    phe_hash u_hint_hash (
      .line_address (hint_flit[lane*FLIT_W +: LINE_ADDR_W]),
      .home_slice   (hint_home)
    );

    phe_hash u_dmd_hash (
      .line_address (dmd_addr[lane*LINE_ADDR_W +: LINE_ADDR_W]),
      .home_slice   (dmd_home)
    );

    phe_hash u_snp_hash (
      .line_address (snp_addr[lane*LINE_ADDR_W +: LINE_ADDR_W]),
      .home_slice   (snp_home)
    );

    assign hint_in_slice[lane] = SLICES'(1) << hint_home;
    assign dmd_in_slice[lane] = SLICES'(1) << dmd_home;
    assign snp_in_slice[lane] = SLICES'(1) << snp_home;

    assign hint_in_data[lane] = {hint_in_slice[lane], hint_flit[lane*FLIT_W +: FLIT_W]};
    assign dmd_in_data[lane] = {dmd_in_slice[lane], dmd_id[lane*DMD_ID_W +: DMD_ID_W],
                                dmd_addr[lane*LINE_ADDR_W +: LINE_ADDR_W]};
    assign snp_in_data[lane] = {snp_in_slice[lane], snp_wb[lane], snp_addr[lane*LINE_ADDR_W +: LINE_ADDR_W]};

    phe_lane_queue #(
      .WIDTH (HINT_W)
    ) u_hint_queue (
      .clk               (clk),
      .rst_n             (rst_n),
      .accept_enable     (accept_enable),
      .scan_en           (scan_en),
      .in_valid          (hint_valid[lane]),
      .in_ready          (hint_ready[lane]),
      .in_data           (hint_in_data[lane]),
      .pop               (hint_pop[lane]),
      .head_valid        (hint_head_valid[lane]),
      .head_data         (hint_head[lane]),
      .second_valid      (hint_second_valid[lane]),
      .second_data       (hint_second[lane]),
      .push              (hint_push[lane])
    );

    phe_lane_queue #(
      .WIDTH (DMD_W)
    ) u_dmd_queue (
      .clk               (clk),
      .rst_n             (rst_n),
      .accept_enable     (accept_enable),
      .scan_en           (scan_en),
      .in_valid          (dmd_valid[lane]),
      .in_ready          (dmd_ready[lane]),
      .in_data           (dmd_in_data[lane]),
      .pop               (dmd_pop[lane]),
      .head_valid        (dmd_head_valid[lane]),
      .head_data         (dmd_head[lane]),
      .second_valid      (dmd_second_valid[lane]),
      .second_data       (dmd_second[lane]),
      .push              (dmd_push[lane])
    );

    phe_lane_queue #(
      .WIDTH (SNP_W)
    ) u_snp_queue (
      .clk               (clk),
      .rst_n             (rst_n),
      .accept_enable     (accept_enable),
      .scan_en           (scan_en),
      .in_valid          (snp_valid[lane]),
      .in_ready          (snp_ready[lane]),
      .in_data           (snp_in_data[lane]),
      .pop               (snp_pop[lane]),
      .head_valid        (snp_head_valid[lane]),
      .head_data         (snp_head[lane]),
      .second_valid      (snp_second_valid[lane]),
      .second_data       (snp_second[lane]),
      .push              (snp_push[lane])
    );

    // slot moves at the next edge, as the queues make them
    assign dmd_head_from_second[lane] = dmd_pop[lane] & dmd_second_valid[lane];
    assign dmd_head_from_input[lane] = dmd_push[lane] & (~dmd_head_valid[lane] | (dmd_pop[lane] & ~dmd_second_valid[lane]));
    assign dmd_second_from_input[lane] = dmd_push[lane] & ~dmd_head_from_input[lane];
    assign snp_head_from_second[lane] = snp_pop[lane] & snp_second_valid[lane];
    assign snp_head_from_input[lane] = snp_push[lane] & (~snp_head_valid[lane] | (snp_pop[lane] & ~snp_second_valid[lane]));
    assign snp_second_from_input[lane] = snp_push[lane] & ~snp_head_from_input[lane];

    // same home slice as the entries that will sit in each slot
    for (genvar other = 0; other < LANES; other++) begin : g_compare
      logic dmd_head_same;
      logic dmd_second_same;
      logic dmd_input_same;
      logic snp_head_same;
      logic snp_second_same;

      assign dmd_head_same = |(dmd_in_slice[lane] & snp_head[other][SNP_W-1 -: SLICES]);
      assign dmd_second_same = |(dmd_in_slice[lane] & snp_second[other][SNP_W-1 -: SLICES]);
      assign dmd_input_same = |(dmd_in_slice[lane] & snp_in_slice[other]);
      assign snp_head_same = |(snp_in_slice[lane] & dmd_head[other][DMD_W-1 -: SLICES]);
      assign snp_second_same = |(snp_in_slice[lane] & dmd_second[other][DMD_W-1 -: SLICES]);

      assign dmd_same_slice[lane][2*other] = (snp_head_from_input[other] & dmd_input_same)
                                           | (snp_head_from_second[other] & dmd_second_same)
                                           | (snp_head_valid[other] & ~snp_pop[other] & dmd_head_same);
      assign dmd_same_slice[lane][2*other+1] = (snp_second_from_input[other] & dmd_input_same)
                                             | (snp_second_valid[other] & ~snp_pop[other] & dmd_second_same);
      assign snp_same_slice[lane][2*other] = (dmd_head_from_second[other] & snp_second_same)
                                           | (dmd_head_valid[other] & ~dmd_pop[other] & snp_head_same);
      assign snp_same_slice[lane][2*other+1] = dmd_second_valid[other] & ~dmd_pop[other] & snp_second_same;
    end

    // slots next cycle: new from the port, kept in place, or shifted to the head
    assign dmd_slot_new[2*lane] = dmd_head_from_input[lane];
    assign dmd_slot_new[2*lane+1] = dmd_second_from_input[lane];
    assign dmd_slot_kept[2*lane] = dmd_head_valid[lane] & ~dmd_pop[lane];
    assign dmd_slot_kept[2*lane+1] = dmd_second_valid[lane] & ~dmd_pop[lane];
    assign dmd_slot_shifted[2*lane] = dmd_head_from_second[lane];
    assign dmd_slot_shifted[2*lane+1] = 1'b0;

    assign snp_slot_new[2*lane] = snp_head_from_input[lane];
    assign snp_slot_new[2*lane+1] = snp_second_from_input[lane];
    assign snp_slot_kept[2*lane] = snp_head_valid[lane] & ~snp_pop[lane];
    assign snp_slot_kept[2*lane+1] = snp_second_valid[lane] & ~snp_pop[lane];
    assign snp_slot_shifted[2*lane] = snp_head_from_second[lane];
    assign snp_slot_shifted[2*lane+1] = 1'b0;
  end

  assign hint_accept = hint_push;

  // A demand waits for every snoop to its slice accepted in the same or an
  // earlier cycle, a snoop for every demand to its slice accepted earlier.
  // Both tables are filled at capture, so steering reads only registers.
  always_comb begin
    for (int demand = 0; demand < SLOTS; demand++) begin
      for (int snoop = 0; snoop < SLOTS; snoop++) begin
        logic dmd_old;
        logic snp_old;
        logic dmd_kept_wait;
        logic snp_kept_wait;
        dmd_old = dmd_slot_kept[demand] | dmd_slot_shifted[demand];
        snp_old = snp_slot_kept[snoop] | snp_slot_shifted[snoop];
        dmd_kept_wait = dmd_waits[demand + (dmd_slot_shifted[demand] ? 1 : 0)][snoop + (snp_slot_shifted[snoop] ? 1 : 0)];
        snp_kept_wait = snp_waits[snoop + (snp_slot_shifted[snoop] ? 1 : 0)][demand + (dmd_slot_shifted[demand] ? 1 : 0)];
        dmd_waits_next[demand][snoop] = (dmd_slot_new[demand] & dmd_same_slice[demand/2][snoop])
                                      | (dmd_old & snp_old & dmd_kept_wait);
        snp_waits_next[snoop][demand] = (snp_slot_new[snoop] & snp_same_slice[snoop/2][demand])
                                      | (snp_old & dmd_old & snp_kept_wait);
      end
    end
  end

  // A snoop head is free when no older demand to its slice is left. It is
  // formed for the three entries that can be the next head, so the late pops
  // only choose.
  always_comb begin
    logic [SLOTS-1:0] dmd_survives;
    for (int lane = 0; lane < LANES; lane++) begin
      dmd_survives[2*lane] = ~dmd_pop[lane];
      dmd_survives[2*lane+1] = 1'b1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      logic stay_free;
      logic shift_free;
      logic input_free;
      stay_free = ~(|(snp_waits[2*lane] & dmd_survives));
      shift_free = ~(|(snp_waits[2*lane+1] & dmd_survives));
      input_free = ~(|snp_same_slice[lane]);
      snp_free_next[lane] = snp_head_from_input[lane] ? input_free
                          : snp_head_from_second[lane] ? shift_free
                          : stay_free;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        dmd_waits[slot] <= '0;
        snp_waits[slot] <= '0;
      end
      snp_free <= '0;
    end else begin
      dmd_waits <= dmd_waits_next;
      snp_waits <= snp_waits_next;
      snp_free <= snp_free_next;
    end
  end

  // A demand goes when it waits for no snoop, or for exactly one free snoop
  // head, which then goes in the same cycle and is matched first. Every other
  // free snoop to the slice would be older than the demand and block it too,
  // so that head is the only one its slice arbiter can choose.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [LANES-1:0] head_waits;
      logic             second_waits;
      logic             single;
      second_waits = 1'b0;
      for (int other = 0; other < LANES; other++) begin
        head_waits[other] = dmd_waits[2*lane][2*other];
        second_waits = second_waits | dmd_waits[2*lane][2*other+1];
      end
      single = ~(|(head_waits & (head_waits - LANES'(1))));
      dmd_eligible[lane] = dmd_head_valid[lane] & ~second_waits & single & ~(|(head_waits & ~snp_free));
      snp_eligible[lane] = snp_head_valid[lane] & snp_free[lane];
    end
  end

  // requests by home slice
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        hint_request[slice][lane] = hint_head_valid[lane] & hint_head[lane][HINT_W-1-(SLICES-1-slice)];
        dmd_request[slice][lane] = dmd_eligible[lane] & dmd_head[lane][DMD_W-1-(SLICES-1-slice)];
        snp_request[slice][lane] = snp_eligible[lane] & snp_head[lane][SNP_W-1-(SLICES-1-slice)];
      end
    end
  end

  // one hint, one demand and one snoop per slice
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    phe_round_robin #(
      .WIDTH (LANES)
    ) u_hint_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (hint_request[slice]),
      .advance (1'b1),
      .winner  (hint_grant[slice])
    );

    phe_round_robin #(
      .WIDTH (LANES)
    ) u_dmd_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (dmd_request[slice]),
      .advance (1'b1),
      .winner  (dmd_grant[slice])
    );

    phe_round_robin #(
      .WIDTH (LANES)
    ) u_snp_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (snp_request[slice]),
      .advance (1'b1),
      .winner  (snp_grant[slice])
    );
  end

  // pop every lane that won its slice
  always_comb begin
    hint_pop = '0;
    dmd_pop = '0;
    snp_pop = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      hint_pop = hint_pop | hint_grant[slice];
      dmd_pop = dmd_pop | dmd_grant[slice];
      snp_pop = snp_pop | snp_grant[slice];
    end
  end

  // select the winning heads for each slice
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [FLIT_W-1:0]      hint_flit_sum;
      logic [LINE_ADDR_W-1:0] dmd_addr_sum;
      logic [LANE_W-1:0]      dmd_lane_sum;
      logic [DMD_ID_W-1:0]    dmd_id_sum;
      logic [LINE_ADDR_W-1:0] snp_addr_sum;
      logic                   snp_wb_sum;
      hint_flit_sum = '0;
      dmd_addr_sum = '0;
      dmd_lane_sum = '0;
      dmd_id_sum = '0;
      snp_addr_sum = '0;
      snp_wb_sum = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        hint_flit_sum = hint_flit_sum | ({FLIT_W{hint_grant[slice][lane]}} & hint_head[lane][FLIT_W-1:0]);
        dmd_addr_sum = dmd_addr_sum | ({LINE_ADDR_W{dmd_grant[slice][lane]}} & dmd_head[lane][LINE_ADDR_W-1:0]);
        dmd_id_sum = dmd_id_sum | ({DMD_ID_W{dmd_grant[slice][lane]}} & dmd_head[lane][LINE_ADDR_W +: DMD_ID_W]);
        dmd_lane_sum = dmd_lane_sum | ({LANE_W{dmd_grant[slice][lane]}} & LANE_W'(lane));
        snp_addr_sum = snp_addr_sum | ({LINE_ADDR_W{snp_grant[slice][lane]}} & snp_head[lane][LINE_ADDR_W-1:0]);
        snp_wb_sum = snp_wb_sum | (snp_grant[slice][lane] & snp_head[lane][LINE_ADDR_W]);
      end
      slice_hint_valid[slice] = |hint_grant[slice];
      slice_hint_flit[slice*FLIT_W +: FLIT_W] = hint_flit_sum;
      slice_dmd_valid[slice] = |dmd_grant[slice];
      slice_dmd_addr[slice*LINE_ADDR_W +: LINE_ADDR_W] = dmd_addr_sum;
      slice_dmd_lane[slice*LANE_W +: LANE_W] = dmd_lane_sum;
      slice_dmd_id[slice*DMD_ID_W +: DMD_ID_W] = dmd_id_sum;
      slice_snp_valid[slice] = |snp_grant[slice];
      slice_snp_addr[slice*LINE_ADDR_W +: LINE_ADDR_W] = snp_addr_sum;
      slice_snp_wb[slice] = snp_wb_sum;
    end
  end

  // Wake covers every queued or arriving request, a superset of the next
  // cycle's steered valids. It is kept off the steering decision for timing.
  always_comb begin
    wake_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      wake_next = wake_next
                | ({SLICES{hint_head_valid[lane]}} & hint_head[lane][HINT_W-1 -: SLICES])
                | ({SLICES{hint_second_valid[lane]}} & hint_second[lane][HINT_W-1 -: SLICES])
                | ({SLICES{hint_push[lane]}} & hint_in_slice[lane])
                | ({SLICES{dmd_head_valid[lane]}} & dmd_head[lane][DMD_W-1 -: SLICES])
                | ({SLICES{dmd_second_valid[lane]}} & dmd_second[lane][DMD_W-1 -: SLICES])
                | ({SLICES{dmd_push[lane]}} & dmd_in_slice[lane])
                | ({SLICES{snp_head_valid[lane]}} & snp_head[lane][SNP_W-1 -: SLICES])
                | ({SLICES{snp_second_valid[lane]}} & snp_second[lane][SNP_W-1 -: SLICES])
                | ({SLICES{snp_push[lane]}} & snp_in_slice[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake <= '0;
    end else begin
      wake <= wake_next;
    end
  end

endmodule
