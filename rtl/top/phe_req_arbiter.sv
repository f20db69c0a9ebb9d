// Early-read arbiter and request channel
module phe_req_arbiter
  import phe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // slice requests
  input  logic [SLICES-1:0]             req_valid,
  input  logic [SLICES-1:0]             req_more,
  output logic [SLICES-1:0]             req_grant,
  input  logic [SLICES-1:0]             req_bus_valid,
  input  logic [SLICES*LINE_ADDR_W-1:0] req_bus_addr,
  input  logic [SLICES*ENTRY_W-1:0]     req_bus_entry,

  // controller request channel
  output logic                          mc_req_valid,
  output logic [LINE_ADDR_W-1:0]        mc_req_addr,
  output logic [TAG_W-1:0]              mc_req_tag,
  input  logic                          mc_req_credit,

  // to the registers
  output logic [4:0]                    credits,
  output logic                          credit_overflow
);

  localparam logic [SLICES-1:0] EAST_SLICES = SLICES'(8'b0000_1100);

  logic                   credit_returned;
  logic [SLICES-1:0]      eligible;
  logic [SLICES-1:0]      winner;
  logic [SLICES-1:0]      grant_next;
  logic                   credit_available;
  logic                   granting;
  logic [SLICES-1:0]      bus_owner;
  logic [SLICE_W-1:0]     bus_slice;
  logic                   west_valid;
  logic [LINE_ADDR_W-1:0] west_addr;
  logic [ENTRY_W-1:0]     west_entry;
  logic                   east_valid;
  logic [LINE_ADDR_W-1:0] east_addr;
  logic [ENTRY_W-1:0]     east_entry;

  // capture the returned credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
    end else begin
      credit_returned <= mc_req_credit;
    end
  end

  // A slice granted in this cycle has not popped yet, so it may win again
  // only with two or more reads queued.
  assign eligible = req_valid & (~req_grant | req_more);

  phe_round_robin #(
    .WIDTH (SLICES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .advance (credit_available),
    .winner  (winner)
  );

  assign credit_available = credits != 5'd0;
  assign grant_next = {SLICES{credit_available}} & winner;

  assign granting = |grant_next;

  // credit counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 5'(MC_CREDITS);
      credit_overflow <= 1'b0;
    end else begin
      credit_overflow <= 1'b0;
      if (granting && !credit_returned) begin
        credits <= credits - 5'd1;
      end else if (!granting && credit_returned) begin
        if (credits == 5'(MC_CREDITS)) begin
          credit_overflow <= 1'b1;
        end else begin
          credits <= credits + 5'd1;
        end
      end
    end
  end

  // grant, then the owner of the bus one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_grant <= '0;
      bus_owner <= '0;
    end else begin
      req_grant <= grant_next;
      bus_owner <= req_grant;
    end
  end

  always_comb begin
    bus_slice = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      bus_slice = bus_slice | ({SLICE_W{bus_owner[slice]}} & SLICE_W'(slice));
    end
  end

  // merge each side's request bus
  always_comb begin
    west_valid = 1'b0;
    west_addr = '0;
    west_entry = '0;
    east_valid = 1'b0;
    east_addr = '0;
    east_entry = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (EAST_SLICES[slice]) begin
        east_valid = east_valid | req_bus_valid[slice];
        east_addr = east_addr | req_bus_addr[slice*LINE_ADDR_W +: LINE_ADDR_W];
        east_entry = east_entry | req_bus_entry[slice*ENTRY_W +: ENTRY_W];
      end else begin
        west_valid = west_valid | req_bus_valid[slice];
        west_addr = west_addr | req_bus_addr[slice*LINE_ADDR_W +: LINE_ADDR_W];
        west_entry = west_entry | req_bus_entry[slice*ENTRY_W +: ENTRY_W];
      end
    end
  end

  // request register at the notch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_req_valid <= 1'b0;
      mc_req_addr <= '0;
      mc_req_tag <= '0;
    end else begin
      mc_req_valid <= west_valid | east_valid;
      mc_req_addr <= west_addr | east_addr;
      mc_req_tag <= {bus_slice, west_entry | east_entry};
    end
  end

endmodule
