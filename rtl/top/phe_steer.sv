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

  // eligibility of the next lane heads, registered
  logic [LANES-1:0]       snp_free;
  logic [LANES-1:0]       snp_free_next;
  logic [LANES-1:0]       dmd_clear;
  logic [LANES-1:0]       dmd_clear_next;
  logic [LANES-1:0]       dmd_single;
  logic [LANES-1:0]       dmd_single_next;
  logic [SLICES-1:0]      snp_any;
  logic [SLICES-1:0]      snp_any_next;
  logic [SLICES-1:0]      snp_kept_slice [LANES];
  logic [2:0]             snp_queued_count [SLICES];
  logic [1:0]             snp_arriving_count [SLICES];
  logic [SLICES-1:0]      snp_kept_head;
  logic [SLICES-1:0]      snp_arriving_head;
  logic [LANES-1:0]       snp_kept_free;
  logic [SLICES-1:0]      snp_arriving_free;

  // steering decisions
  logic [LANES-1:0]       hint_request [SLICES];
  logic [LANES-1:0]       dmd_request [SLICES];
  logic [LANES-1:0]       snp_request [SLICES];
  logic [LANES-1:0]       hint_grant [SLICES];
  logic [LANES-1:0]       dmd_grant [SLICES];
  logic [LANES-1:0]       snp_grant [SLICES];
  logic [SLICES-1:0]      hint_steered;
  logic [SLICES-1:0]      dmd_steered;
  logic [SLICES-1:0]      snp_steered;
  logic [FLIT_W-1:0]      hint_flit_next [SLICES];
  logic [LINE_ADDR_W-1:0] dmd_addr_next [SLICES];
  logic [LANE_W-1:0]      dmd_lane_next [SLICES];
  logic [DMD_ID_W-1:0]    dmd_id_next [SLICES];
  logic [LINE_ADDR_W-1:0] snp_addr_next [SLICES];
  logic [SLICES-1:0]      snp_wb_next;

  // Count of the set bits, saturating: at least one, two and three
  function automatic logic [2:0] count_waits(input logic [SLOTS-1:0] waits);
    logic [2:0] level [SLOTS];
    for (int slot = 0; slot < SLOTS; slot++) begin
      level[slot] = {2'b00, waits[slot]};
    end
    for (int width = SLOTS / 2; width >= 1; width = width / 2) begin
      for (int node = 0; node < width; node++) begin
        logic [2:0] left;
        logic [2:0] right;
        left = level[2*node];
        right = level[2*node+1];
        level[node] = {left[2] | right[2] | (left[1] & right[0]) | (left[0] & right[1]),
                       left[1] | right[1] | (left[0] & right[0]),
                       left[0] | right[0]};
      end
    end
    return level[0];
  endfunction

  // Count of the set bits, saturating: at least one and two
  function automatic logic [1:0] count_requests(input logic [SLOTS-1:0] requests);
    logic one;
    logic two;
    one = 1'b0;
    two = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      two = two | (one & requests[slot]);
      one = one | requests[slot];
    end
    return {two, one};
  endfunction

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

    // Hints keep no order, so their second slots are not read here.
    logic [HINT_W:0] unused_hint_second;

    assign unused_hint_second = {hint_second_valid[lane], hint_second[lane]};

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
  // Both tables are filled at capture and give the eligibility registers.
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
      input_free = |(snp_in_slice[lane] & snp_arriving_free);
      snp_kept_free[lane] = snp_head_from_second[lane] ? shift_free : stay_free;
      snp_free_next[lane] = snp_head_from_input[lane] ? input_free : snp_kept_free[lane];
    end
  end

  // Home slice of each queued snoop that is a head in the next cycle
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (snp_head_from_second[lane]) begin
        snp_kept_slice[lane] = snp_second[lane][SNP_W-1 -: SLICES];
      end else if (snp_slot_kept[2*lane]) begin
        snp_kept_slice[lane] = snp_head[lane][SNP_W-1 -: SLICES];
      end else begin
        snp_kept_slice[lane] = '0;
      end
    end
  end

  // Snoops by slice: queued ones counted from registers, arriving ones from
  // the ports, and which slices will have one of them at a head.
  always_comb begin
    snp_kept_head = '0;
    snp_arriving_head = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      snp_kept_head = snp_kept_head | snp_kept_slice[lane];
      snp_arriving_head = snp_arriving_head | ({SLICES{snp_head_from_input[lane]}} & snp_in_slice[lane]);
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [SLOTS-1:0] queued;
      logic [SLOTS-1:0] arriving;
      arriving = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        queued[2*lane] = snp_head_valid[lane] & snp_head[lane][SNP_W-1-(SLICES-1-slice)];
        queued[2*lane+1] = snp_second_valid[lane] & snp_second[lane][SNP_W-1-(SLICES-1-slice)];
        arriving[lane] = snp_push[lane] & snp_in_slice[lane][slice];
      end
      snp_queued_count[slice] = count_waits(queued);
      snp_arriving_count[slice] = count_requests(arriving);
    end
  end

  // A demand head is clear in the next cycle when it waits for no snoop, and
  // single when it waits for exactly one snoop head. Each candidate head is
  // counted before the pops, which then only choose: one snoop per slice
  // leaves in a cycle, and a second slot behind a leaving head moves up.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0]  kept_count;
      logic [2:0]  shifted_count;
      logic [2:0]  queued_count;
      logic [1:0]  arriving_count;
      logic        kept_leaves;
      logic        kept_at_head;
      logic        shifted_leaves;
      logic        shifted_at_head;
      logic        queued_leaves;
      logic        queued_at_head;
      logic        arriving_at_head;
      logic        kept_clear;
      logic        kept_single;
      logic        shifted_clear;
      logic        shifted_single;
      logic        input_queued_clear;
      logic        input_queued_single;
      logic        input_clear;
      logic        input_single;

      kept_count = count_waits(dmd_waits[2*lane]);
      shifted_count = count_waits(dmd_waits[2*lane+1]);
      kept_leaves = 1'b0;
      kept_at_head = 1'b0;
      shifted_leaves = 1'b0;
      shifted_at_head = 1'b0;
      for (int other = 0; other < LANES; other++) begin
        kept_leaves = kept_leaves | (dmd_waits[2*lane][2*other] & snp_pop[other]);
        kept_at_head = kept_at_head | (snp_pop[other] ? dmd_waits[2*lane][2*other+1] : dmd_waits[2*lane][2*other]);
        shifted_leaves = shifted_leaves | (dmd_waits[2*lane+1][2*other] & snp_pop[other]);
        shifted_at_head = shifted_at_head | (snp_pop[other] ? dmd_waits[2*lane+1][2*other+1] : dmd_waits[2*lane+1][2*other]);
      end

      // a new demand waits for every queued or arriving snoop to its slice
      queued_count = '0;
      arriving_count = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        queued_count = queued_count | ({3{dmd_in_slice[lane][slice]}} & snp_queued_count[slice]);
        arriving_count = arriving_count | ({2{dmd_in_slice[lane][slice]}} & snp_arriving_count[slice]);
      end
      queued_leaves = |(dmd_in_slice[lane] & snp_steered);
      queued_at_head = |(dmd_in_slice[lane] & snp_kept_head);
      arriving_at_head = |(dmd_in_slice[lane] & snp_arriving_head);

      kept_clear = ~kept_count[0] | (~kept_count[1] & kept_leaves);
      kept_single = ((~kept_count[1] & ~kept_leaves) | (~kept_count[2] & kept_leaves)) & kept_count[0] & kept_at_head;
      shifted_clear = ~shifted_count[0] | (~shifted_count[1] & shifted_leaves);
      shifted_single = ((~shifted_count[1] & ~shifted_leaves) | (~shifted_count[2] & shifted_leaves)) & shifted_count[0] & shifted_at_head;
      input_queued_clear = ~queued_count[0] | (~queued_count[1] & queued_leaves);
      input_queued_single = ((~queued_count[1] & ~queued_leaves) | (~queued_count[2] & queued_leaves)) & queued_count[0] & queued_at_head;
      input_clear = input_queued_clear & ~arriving_count[0];
      input_single = (input_queued_single & ~arriving_count[0])
                   | (input_queued_clear & arriving_count[0] & ~arriving_count[1] & arriving_at_head);

      dmd_clear_next[lane] = dmd_head_from_input[lane] ? input_clear
                           : dmd_head_from_second[lane] ? shifted_clear
                           : kept_clear;
      dmd_single_next[lane] = dmd_head_from_input[lane] ? input_single
                            : dmd_head_from_second[lane] ? shifted_single
                            : kept_single;
    end
  end

  // An arriving snoop is free when the queued demands to its slice leave in
  // this cycle. Counting them by slice keeps the ports off the long path.
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [SLOTS-1:0] queued;
      logic [1:0]       queued_count;
      for (int lane = 0; lane < LANES; lane++) begin
        queued[2*lane] = dmd_head_valid[lane] & dmd_head[lane][DMD_W-1-(SLICES-1-slice)];
        queued[2*lane+1] = dmd_second_valid[lane] & dmd_second[lane][DMD_W-1-(SLICES-1-slice)];
      end
      queued_count = count_requests(queued);
      snp_arriving_free[slice] = ~queued_count[0] | (~queued_count[1] & dmd_steered[slice]);
    end
  end

  // slices with a free snoop head in the next cycle
  always_comb begin
    snp_any_next = snp_arriving_head & snp_arriving_free;
    for (int lane = 0; lane < LANES; lane++) begin
      snp_any_next = snp_any_next | ({SLICES{snp_kept_free[lane]}} & snp_kept_slice[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        dmd_waits[slot] <= '0;
        snp_waits[slot] <= '0;
      end
      snp_free <= '0;
      dmd_clear <= '0;
      dmd_single <= '0;
      snp_any <= '0;
    end else begin
      dmd_waits <= dmd_waits_next;
      snp_waits <= snp_waits_next;
      snp_free <= snp_free_next;
      dmd_clear <= dmd_clear_next;
      dmd_single <= dmd_single_next;
      snp_any <= snp_any_next;
    end
  end

  // requests by home slice, from registers
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        hint_request[slice][lane] = hint_head_valid[lane] & hint_head[lane][HINT_W-1-(SLICES-1-slice)];
        dmd_request[slice][lane] = dmd_head_valid[lane] & dmd_head[lane][DMD_W-1-(SLICES-1-slice)]
                                 & (dmd_clear[lane] | (dmd_single[lane] & snp_any[slice]));
        snp_request[slice][lane] = snp_head_valid[lane] & snp_free[lane] & snp_head[lane][SNP_W-1-(SLICES-1-slice)];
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
      hint_flit_next[slice] = '0;
      dmd_addr_next[slice] = '0;
      dmd_lane_next[slice] = '0;
      dmd_id_next[slice] = '0;
      snp_addr_next[slice] = '0;
      snp_wb_next[slice] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        hint_flit_next[slice] = hint_flit_next[slice] | ({FLIT_W{hint_grant[slice][lane]}} & hint_head[lane][FLIT_W-1:0]);
        dmd_addr_next[slice] = dmd_addr_next[slice] | ({LINE_ADDR_W{dmd_grant[slice][lane]}} & dmd_head[lane][LINE_ADDR_W-1:0]);
        dmd_id_next[slice] = dmd_id_next[slice] | ({DMD_ID_W{dmd_grant[slice][lane]}} & dmd_head[lane][LINE_ADDR_W +: DMD_ID_W]);
        dmd_lane_next[slice] = dmd_lane_next[slice] | ({LANE_W{dmd_grant[slice][lane]}} & LANE_W'(lane));
        snp_addr_next[slice] = snp_addr_next[slice] | ({LINE_ADDR_W{snp_grant[slice][lane]}} & snp_head[lane][LINE_ADDR_W-1:0]);
        snp_wb_next[slice] = snp_wb_next[slice] | (snp_grant[slice][lane] & snp_head[lane][LINE_ADDR_W]);
      end
      hint_steered[slice] = |hint_grant[slice];
      dmd_steered[slice] = |dmd_grant[slice];
      snp_steered[slice] = |snp_grant[slice];
    end
  end

  // Valids and wake are registered on the free clock. Wake is the OR of the
  // same three valids, so it opens the slice input gate with them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_hint_valid <= '0;
      slice_dmd_valid <= '0;
      slice_snp_valid <= '0;
      wake <= '0;
    end else begin
      slice_hint_valid <= hint_steered;
      slice_dmd_valid <= dmd_steered;
      slice_snp_valid <= snp_steered;
      wake <= hint_steered | dmd_steered | snp_steered;
    end
  end

  // steering register payloads, each clocked only when its slice is steered to
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_register
    logic                   hint_clock_enable;
    logic                   hint_clk;
    logic                   dmd_clock_enable;
    logic                   dmd_clk;
    logic                   snp_clock_enable;
    logic                   snp_clk;
    logic [FLIT_W-1:0]      hint_flit_held;
    logic [LINE_ADDR_W-1:0] dmd_addr_held;
    logic [LANE_W-1:0]      dmd_lane_held;
    logic [DMD_ID_W-1:0]    dmd_id_held;
    logic [LINE_ADDR_W-1:0] snp_addr_held;
    logic                   snp_wb_held;

    assign hint_clock_enable = hint_steered[slice] | ~rst_n;
    assign dmd_clock_enable = dmd_steered[slice] | ~rst_n;
    assign snp_clock_enable = snp_steered[slice] | ~rst_n;

    phe_clock_gate u_hint_gate (
      .clk         (clk),
      .enable      (hint_clock_enable),
      .test_enable (scan_en),
      .gated_clk   (hint_clk)
    );

    phe_clock_gate u_dmd_gate (
      .clk         (clk),
      .enable      (dmd_clock_enable),
      .test_enable (scan_en),
      .gated_clk   (dmd_clk)
    );

    phe_clock_gate u_snp_gate (
      .clk         (clk),
      .enable      (snp_clock_enable),
      .test_enable (scan_en),
      .gated_clk   (snp_clk)
    );

    always_ff @(posedge hint_clk) begin
      hint_flit_held <= hint_flit_next[slice];
    end

    always_ff @(posedge dmd_clk) begin
      dmd_addr_held <= dmd_addr_next[slice];
      dmd_lane_held <= dmd_lane_next[slice];
      dmd_id_held <= dmd_id_next[slice];
    end

    always_ff @(posedge snp_clk) begin
      snp_addr_held <= snp_addr_next[slice];
      snp_wb_held <= snp_wb_next[slice];
    end

    assign slice_hint_flit[slice*FLIT_W +: FLIT_W] = hint_flit_held;
    assign slice_dmd_addr[slice*LINE_ADDR_W +: LINE_ADDR_W] = dmd_addr_held;
    assign slice_dmd_lane[slice*LANE_W +: LANE_W] = dmd_lane_held;
    assign slice_dmd_id[slice*DMD_ID_W +: DMD_ID_W] = dmd_id_held;
    assign slice_snp_addr[slice*LINE_ADDR_W +: LINE_ADDR_W] = snp_addr_held;
    assign slice_snp_wb[slice] = snp_wb_held;
  end

endmodule
