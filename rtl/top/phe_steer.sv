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
  localparam int HINT_W = SLICE_W + FLIT_W;
  localparam int DMD_W = SLICE_W + DMD_ID_W + LINE_ADDR_W;
  localparam int SNP_W = SLICE_W + 1 + LINE_ADDR_W;

  // per-lane home slices from the ports
  logic [SLICE_W-1:0]     hint_home [LANES];
  logic [SLICE_W-1:0]     dmd_home [LANES];
  logic [SLICE_W-1:0]     snp_home [LANES];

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
  logic [LANES-1:0]       dmd_head_new;
  logic [LANES-1:0]       dmd_second_new;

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
  logic [LANES-1:0]       snp_head_new;
  logic [LANES-1:0]       snp_second_new;

  // queued requests by slot, slot = 2 * lane + position
  logic [SLOTS-1:0]       dmd_slot_valid;
  logic [SLOTS-1:0]       dmd_slot_new;
  logic [SLICE_W-1:0]     dmd_slot_home [SLOTS];
  logic [SLICES-1:0]      dmd_slot_slice [SLOTS];
  logic [SLOTS-1:0]       snp_slot_valid;
  logic [SLOTS-1:0]       snp_slot_new;
  logic [SLICE_W-1:0]     snp_slot_home [SLOTS];
  logic [SLICES-1:0]      snp_slot_slice [SLOTS];
  logic [SLICES-1:0]      hint_head_slice [LANES];

  // ordering between demands and snoops
  logic [SLOTS-1:0]       dmd_waits [SLOTS];
  logic [SLOTS-1:0]       dmd_waits_next [SLOTS];
  logic [SLOTS-1:0]       snp_waits [SLOTS];
  logic [SLOTS-1:0]       snp_waits_next [SLOTS];
  logic [SLOTS-1:0]       dmd_row [SLOTS];
  logic [SLOTS-1:0]       snp_row [SLOTS];
  logic [SLOTS-1:0]       dmd_slot_kept;
  logic [SLOTS-1:0]       dmd_slot_shifted;
  logic [SLOTS-1:0]       snp_slot_kept;
  logic [SLOTS-1:0]       snp_slot_shifted;

  // eligibility of old heads, registered
  logic [LANES-1:0]       snp_free;
  logic [LANES-1:0]       snp_free_next;
  logic [LANES-1:0]       dmd_clear;
  logic [LANES-1:0]       dmd_clear_next;
  logic [LANES-1:0]       dmd_single;
  logic [LANES-1:0]       dmd_single_next;
  logic [SLICES-1:0]      snp_any;
  logic [SLICES-1:0]      snp_any_next;
  logic [SLICES-1:0]      snp_kept_slice [LANES];

  // eligibility of new heads, by slice
  logic [SLICES-1:0]      snp_none;
  logic [SLICES-1:0]      snp_one_head;
  logic [SLICES-1:0]      snp_new_head;
  logic [SLICES-1:0]      dmd_old;
  logic [SLICES-1:0]      dmd_old_next;
  logic [SLICES-1:0]      dmd_new_go;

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

  // lane queues, each entry with its home slice from the hash
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    phe_hash u_hint_hash (
      .line_address (hint_flit[lane*FLIT_W +: LINE_ADDR_W]),
      .home_slice   (hint_home[lane])
    );

    phe_hash u_dmd_hash (
      .line_address (dmd_addr[lane*LINE_ADDR_W +: LINE_ADDR_W]),
      .home_slice   (dmd_home[lane])
    );

    phe_hash u_snp_hash (
      .line_address (snp_addr[lane*LINE_ADDR_W +: LINE_ADDR_W]),
      .home_slice   (snp_home[lane])
    );

    assign hint_in_data[lane] = {hint_home[lane], hint_flit[lane*FLIT_W +: FLIT_W]};
    assign dmd_in_data[lane] = {dmd_home[lane], dmd_id[lane*DMD_ID_W +: DMD_ID_W],
                                dmd_addr[lane*LINE_ADDR_W +: LINE_ADDR_W]};
    assign snp_in_data[lane] = {snp_home[lane], snp_wb[lane], snp_addr[lane*LINE_ADDR_W +: LINE_ADDR_W]};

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

    // slots next cycle that hold a request of this cycle, kept or shifted
    assign dmd_slot_kept[2*lane] = dmd_head_valid[lane] & ~dmd_pop[lane];
    assign dmd_slot_kept[2*lane+1] = dmd_second_valid[lane] & ~dmd_pop[lane];
    assign dmd_slot_shifted[2*lane] = dmd_head_from_second[lane];
    assign dmd_slot_shifted[2*lane+1] = 1'b0;

    assign snp_slot_kept[2*lane] = snp_head_valid[lane] & ~snp_pop[lane];
    assign snp_slot_kept[2*lane+1] = snp_second_valid[lane] & ~snp_pop[lane];
    assign snp_slot_shifted[2*lane] = snp_head_from_second[lane];
    assign snp_slot_shifted[2*lane+1] = 1'b0;

    // queued requests by slot
    assign dmd_slot_valid[2*lane] = dmd_head_valid[lane];
    assign dmd_slot_valid[2*lane+1] = dmd_second_valid[lane];
    assign dmd_slot_new[2*lane] = dmd_head_new[lane];
    assign dmd_slot_new[2*lane+1] = dmd_second_new[lane];
    assign dmd_slot_home[2*lane] = dmd_head[lane][DMD_W-1 -: SLICE_W];
    assign dmd_slot_home[2*lane+1] = dmd_second[lane][DMD_W-1 -: SLICE_W];

    assign snp_slot_valid[2*lane] = snp_head_valid[lane];
    assign snp_slot_valid[2*lane+1] = snp_second_valid[lane];
    assign snp_slot_new[2*lane] = snp_head_new[lane];
    assign snp_slot_new[2*lane+1] = snp_second_new[lane];
    assign snp_slot_home[2*lane] = snp_head[lane][SNP_W-1 -: SLICE_W];
    assign snp_slot_home[2*lane+1] = snp_second[lane][SNP_W-1 -: SLICE_W];

    assign hint_head_slice[lane] = SLICES'(1) << hint_head[lane][HINT_W-1 -: SLICE_W];
  end

  assign hint_accept = hint_push;

  // home slices of the queued demands and snoops, one-hot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign dmd_slot_slice[slot] = {SLICES{dmd_slot_valid[slot]}} & (SLICES'(1) << dmd_slot_home[slot]);
    assign snp_slot_slice[slot] = {SLICES{snp_slot_valid[slot]}} & (SLICES'(1) << snp_slot_home[slot]);
  end

  // A request accepted in one cycle is new in the next, and its row of the
  // ordering tables is written at the end of that cycle from the queue
  // registers. The port cycle then holds only the hash.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dmd_head_new <= '0;
      dmd_second_new <= '0;
      snp_head_new <= '0;
      snp_second_new <= '0;
    end else begin
      dmd_head_new <= dmd_head_from_input;
      dmd_second_new <= dmd_second_from_input;
      snp_head_new <= snp_head_from_input;
      snp_second_new <= snp_second_from_input;
    end
  end

  // A demand waits for every snoop to its slice accepted in the same or an
  // earlier cycle, so a new demand waits for every queued snoop to its slice.
  // A snoop waits for every demand to its slice accepted earlier, so a new
  // snoop waits for every queued demand to its slice that is not new.
  always_comb begin
    for (int demand = 0; demand < SLOTS; demand++) begin
      for (int snoop = 0; snoop < SLOTS; snoop++) begin
        logic same_home;
        same_home = dmd_slot_home[demand] == snp_slot_home[snoop];
        dmd_row[demand][snoop] = dmd_slot_new[demand] ? (snp_slot_valid[snoop] & same_home)
                                                      : dmd_waits[demand][snoop];
        snp_row[snoop][demand] = snp_slot_new[snoop] ? (dmd_slot_valid[demand] & ~dmd_slot_new[demand] & same_home)
                                                     : snp_waits[snoop][demand];
      end
    end
  end

  // rows follow their requests while both stay queued
  always_comb begin
    for (int demand = 0; demand < SLOTS; demand++) begin
      for (int snoop = 0; snoop < SLOTS; snoop++) begin
        logic dmd_stays;
        logic snp_stays;
        dmd_stays = dmd_slot_kept[demand] | dmd_slot_shifted[demand];
        snp_stays = snp_slot_kept[snoop] | snp_slot_shifted[snoop];
        dmd_waits_next[demand][snoop] = dmd_stays & snp_stays
                                      & dmd_row[demand + (dmd_slot_shifted[demand] ? 1 : 0)][snoop + (snp_slot_shifted[snoop] ? 1 : 0)];
        snp_waits_next[snoop][demand] = snp_stays & dmd_stays
                                      & snp_row[snoop + (snp_slot_shifted[snoop] ? 1 : 0)][demand + (dmd_slot_shifted[demand] ? 1 : 0)];
      end
    end
  end

  // A snoop head is free when no older demand to its slice is left. It is
  // formed for the two entries that can be an old head in the next cycle, so
  // the late pops only choose.
  always_comb begin
    logic [SLOTS-1:0] dmd_survives;
    for (int lane = 0; lane < LANES; lane++) begin
      dmd_survives[2*lane] = ~dmd_pop[lane];
      dmd_survives[2*lane+1] = 1'b1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      logic stay_free;
      logic shift_free;
      stay_free = ~(|(snp_row[2*lane] & dmd_survives));
      shift_free = ~(|(snp_row[2*lane+1] & dmd_survives));
      snp_free_next[lane] = snp_head_from_second[lane] ? shift_free : stay_free;
    end
  end

  // home slice of each queued snoop that is an old head in the next cycle
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (snp_head_from_second[lane]) begin
        snp_kept_slice[lane] = snp_slot_slice[2*lane+1];
      end else if (snp_slot_kept[2*lane]) begin
        snp_kept_slice[lane] = snp_slot_slice[2*lane];
      end else begin
        snp_kept_slice[lane] = '0;
      end
    end
  end

  // slices with a free old snoop head in the next cycle
  always_comb begin
    snp_any_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      snp_any_next = snp_any_next | ({SLICES{snp_free_next[lane]}} & snp_kept_slice[lane]);
    end
  end

  // A demand head is clear in the next cycle when it waits for no snoop, and
  // single when it waits for exactly one snoop head. Each candidate head is
  // counted before the pops, which then only choose: one snoop per slice
  // leaves in a cycle, and a second slot behind a leaving head moves up.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0] kept_count;
      logic [2:0] shifted_count;
      logic       kept_leaves;
      logic       kept_at_head;
      logic       shifted_leaves;
      logic       shifted_at_head;
      logic       kept_clear;
      logic       kept_single;
      logic       shifted_clear;
      logic       shifted_single;

      kept_count = count_waits(dmd_row[2*lane]);
      shifted_count = count_waits(dmd_row[2*lane+1]);
      kept_leaves = 1'b0;
      kept_at_head = 1'b0;
      shifted_leaves = 1'b0;
      shifted_at_head = 1'b0;
      for (int other = 0; other < LANES; other++) begin
        kept_leaves = kept_leaves | (dmd_row[2*lane][2*other] & snp_pop[other]);
        kept_at_head = kept_at_head | (snp_pop[other] ? dmd_row[2*lane][2*other+1] : dmd_row[2*lane][2*other]);
        shifted_leaves = shifted_leaves | (dmd_row[2*lane+1][2*other] & snp_pop[other]);
        shifted_at_head = shifted_at_head | (snp_pop[other] ? dmd_row[2*lane+1][2*other+1] : dmd_row[2*lane+1][2*other]);
      end

      kept_clear = ~kept_count[0] | (~kept_count[1] & kept_leaves);
      kept_single = ((~kept_count[1] & ~kept_leaves) | (~kept_count[2] & kept_leaves)) & kept_count[0] & kept_at_head;
      shifted_clear = ~shifted_count[0] | (~shifted_count[1] & shifted_leaves);
      shifted_single = ((~shifted_count[1] & ~shifted_leaves) | (~shifted_count[2] & shifted_leaves)) & shifted_count[0] & shifted_at_head;

      dmd_clear_next[lane] = dmd_head_from_second[lane] ? shifted_clear : kept_clear;
      dmd_single_next[lane] = dmd_head_from_second[lane] ? shifted_single : kept_single;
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

  // slices with a queued demand that is old in the next cycle
  always_comb begin
    dmd_old_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      dmd_old_next = dmd_old_next | ({SLICES{~dmd_pop[lane]}} & dmd_slot_slice[2*lane]) | dmd_slot_slice[2*lane+1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dmd_old <= '0;
    end else begin
      dmd_old <= dmd_old_next;
    end
  end

  // Queued snoops by slice. A new demand goes when no snoop to its slice is
  // queued, or only one, at a head and free, which then goes in the same
  // cycle and is matched first. A new snoop head is free when no old demand
  // to its slice is queued.
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [SLOTS-1:0] heads;
      logic [1:0]       head_count;
      logic             second_any;
      heads = '0;
      second_any = 1'b0;
      snp_new_head[slice] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        heads[lane] = snp_slot_slice[2*lane][slice];
        second_any = second_any | snp_slot_slice[2*lane+1][slice];
        snp_new_head[slice] = snp_new_head[slice] | (snp_head_new[lane] & snp_slot_slice[2*lane][slice]);
      end
      head_count = 2'(count_waits(heads));
      snp_none[slice] = ~head_count[0] & ~second_any;
      snp_one_head[slice] = head_count[0] & ~head_count[1] & ~second_any;
      dmd_new_go[slice] = snp_none[slice]
                        | (snp_one_head[slice] & (snp_any[slice] | (snp_new_head[slice] & ~dmd_old[slice])));
    end
  end

  // requests by home slice, from registers
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        hint_request[slice][lane] = hint_head_valid[lane] & hint_head_slice[lane][slice];
        dmd_request[slice][lane] = dmd_slot_slice[2*lane][slice]
                                 & (dmd_head_new[lane] ? dmd_new_go[slice]
                                                       : (dmd_clear[lane] | (dmd_single[lane] & snp_any[slice])));
        snp_request[slice][lane] = snp_slot_slice[2*lane][slice]
                                 & (snp_head_new[lane] ? ~dmd_old[slice] : snp_free[lane]);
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
