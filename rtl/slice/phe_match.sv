// Demand and snoop match
module phe_match
  import phe_pkg::*;
  import phe_entry_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic [ENTRIES-1:0][STATE_W-1:0]     entry_state,
  input  logic [ENTRIES-1:0][LINE_ADDR_W-1:0] entry_addr,
  input  logic                                dmd_valid,
  input  logic [LINE_ADDR_W-1:0]              dmd_addr,
  input  logic                                snp_valid,
  input  logic [LINE_ADDR_W-1:0]              snp_addr,
  input  logic                                snp_wb,
  input  logic [ENTRIES-1:0]                  fill_hit,
  input  logic                                fill_err,
  input  logic [ENTRIES-1:0]                  timeout_due,
  input  logic [ENTRIES-1:0]                  return_done,
  input  logic [ENTRIES-1:0]                  alloc,
  output logic [ENTRIES-1:0][STATE_W-1:0]     state_next,
  output logic [ENTRIES-1:0]                  demand_hit,
  output logic [ENTRIES-1:0]                  return_ready,
  output logic [ENTRIES-1:0]                  stale_set,
  output logic [ENTRIES-1:0]                  fill_taken,
  output logic [ENTRIES-1:0]                  fill_drop,
  output logic [ENTRIES-1:0]                  fill_error,
  output logic [ENTRIES-1:0]                  snoop_drop,
  output logic [ENTRIES-1:0]                  timeout_fire
);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic is_free;
    logic is_wait;
    logic is_filled;
    logic is_demanded;
    logic is_returning;
    logic is_dropped;
    logic demand_match;
    logic snoop_match;
    logic hit;

    // decode state
    assign is_free      = entry_state[e] == STATE_FREE;
    assign is_wait      = entry_state[e] == STATE_WAIT;
    assign is_filled    = entry_state[e] == STATE_FILLED;
    assign is_demanded  = entry_state[e] == STATE_DEMANDED;
    assign is_returning = entry_state[e] == STATE_RETURNING;
    assign is_dropped   = entry_state[e] == STATE_DROPPED;

    // compare addresses
    assign demand_match = dmd_valid && (dmd_addr == entry_addr[e]);
    assign snoop_match  = snp_valid && (snp_addr == entry_addr[e]);

    // A snoop on the same entry in the same cycle is ordered first, so it turns the demand into a miss.
    assign hit = demand_match && (is_wait || is_filled) && !snoop_match;

    assign demand_hit[e] = hit;
    assign stale_set[e]  = snoop_match && snp_wb && (is_demanded || is_returning);
    assign snoop_drop[e] = snoop_match && (is_wait || is_filled);

    always_comb begin
      logic after_demand_free;
      logic after_demand_wait;
      logic after_demand_filled;
      logic after_demand_demanded;
      logic after_demand_returning;
      logic after_demand_dropped;
      logic after_fill_free;
      logic after_fill_wait;
      logic after_fill_filled;
      logic after_fill_demanded;
      logic after_fill_returning;
      logic after_fill_dropped;
      logic final_wait;
      logic final_filled;
      logic final_demanded;
      logic final_returning;
      logic final_dropped;

      // apply snoop then demand
      after_demand_free      = is_free || (is_filled && snoop_match);
      after_demand_wait      = is_wait && !snoop_match && !hit;
      after_demand_filled    = is_filled && !snoop_match && !hit;
      after_demand_demanded  = is_demanded || (is_wait && hit);
      after_demand_returning = is_returning || (is_filled && hit);
      after_demand_dropped   = is_dropped || (is_wait && snoop_match);

      // apply read data
      fill_taken[e] = fill_hit[e] && (after_demand_wait || after_demand_demanded);
      fill_drop[e]  = fill_hit[e] && (after_demand_free || after_demand_filled || after_demand_returning);
      fill_error[e] = fill_taken[e] && fill_err;

      after_fill_free      = after_demand_free
                          || (fill_hit[e] && after_demand_dropped)
                          || (fill_hit[e] && fill_err && after_demand_wait);
      after_fill_wait      = after_demand_wait && !fill_hit[e];
      after_fill_filled    = after_demand_filled || (fill_hit[e] && !fill_err && after_demand_wait);
      after_fill_demanded  = after_demand_demanded && !fill_hit[e];
      after_fill_returning = after_demand_returning || (fill_hit[e] && after_demand_demanded);
      after_fill_dropped   = after_demand_dropped && !fill_hit[e];

      return_ready[e] = (is_filled && hit) || (fill_hit[e] && after_demand_demanded);

      // apply timeout
      timeout_fire[e] = timeout_due[e] && (after_fill_wait || after_fill_filled);

      final_wait      = (after_fill_wait && !timeout_due[e]) || (after_fill_free && alloc[e]);
      final_filled    = after_fill_filled && !timeout_due[e];
      final_demanded  = after_fill_demanded;
      final_returning = after_fill_returning && !return_done[e];
      final_dropped   = after_fill_dropped || (after_fill_wait && timeout_due[e]);

      // encode state
      state_next[e] = ({STATE_W{final_wait}}      & STATE_WAIT)
                    | ({STATE_W{final_filled}}    & STATE_FILLED)
                    | ({STATE_W{final_demanded}}  & STATE_DEMANDED)
                    | ({STATE_W{final_returning}} & STATE_RETURNING)
                    | ({STATE_W{final_dropped}}   & STATE_DROPPED);
    end
  end

endmodule
