// Early read launcher
module phe_launcher
  import phe_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                                clock_root,
  input  logic                                reset,
  input  logic                                scan_en,

  // new entries
  input  logic                                push,
  input  logic [ENTRY_W-1:0]                  push_entry,
  input  logic [ENTRIES-1:0][LINE_ADDR_W-1:0] entry_addr,

  // request to the top
  output logic                                req_valid,
  output logic                                req_more,
  input  logic                                req_grant,
  output logic                                req_bus_valid,
  output logic [LINE_ADDR_W-1:0]              req_bus_addr,
  output logic [ENTRY_W-1:0]                  req_bus_entry,

  output logic                                busy
);

  localparam int COUNT_W = $clog2(ENTRIES + 1);

  logic [ENTRIES-1:0][ENTRY_W-1:0] queue_q;
  logic [ENTRY_W-1:0]              write_pointer_q;
  logic [ENTRY_W-1:0]              read_pointer_q;
  logic [COUNT_W-1:0]              count_q;
  logic [COUNT_W-1:0]              count_next;
  logic                            pop;
  logic [ENTRY_W-1:0]              head_entry;
  logic [ENTRIES-1:0]              head_onehot;
  logic [LINE_ADDR_W-1:0]          head_addr;
  logic                            clock_queue;

  logic                            req_valid_q;
  logic                            req_more_q;
  logic                            req_bus_valid_q;
  logic [LINE_ADDR_W-1:0]          req_bus_addr_q;
  logic [ENTRY_W-1:0]              req_bus_entry_q;

  assign pop        = req_grant && (count_q != '0);
  assign count_next = count_q + COUNT_W'(push) - COUNT_W'(pop);

  // store entry numbers
  phe_clock_gate u_queue_gate (
    .clk         (clock_root),
    .enable      (push || reset),
    .test_enable (scan_en),
    .gated_clk   (clock_queue)
  );

  always_ff @(posedge clock_queue) begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      if (write_pointer_q == ENTRY_W'(slot)) begin
        queue_q[slot] <= push_entry;
      end
    end
  end

  // move pointers
  always_ff @(posedge clock_root) begin
    if (reset) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= (write_pointer_q == ENTRY_W'(ENTRIES - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= (read_pointer_q == ENTRY_W'(ENTRIES - 1)) ? '0 : read_pointer_q + 1'b1;
      end
      count_q <= count_next;
    end
  end

  // select head entry and its address
  always_comb begin
    head_entry = '0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      if (read_pointer_q == ENTRY_W'(slot)) begin
        head_entry = head_entry | queue_q[slot];
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_head
    assign head_onehot[e] = head_entry == ENTRY_W'(e);
  end

  always_comb begin
    head_addr = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (head_onehot[e]) begin
        head_addr = head_addr | entry_addr[e];
      end
    end
  end

  // register request outputs
  always_ff @(posedge clock_root) begin
    if (reset) begin
      req_valid_q     <= 1'b0;
      req_more_q      <= 1'b0;
      req_bus_valid_q <= 1'b0;
      req_bus_addr_q  <= '0;
      req_bus_entry_q <= '0;
    end else begin
      req_valid_q     <= count_next != '0;
      req_more_q      <= count_next > COUNT_W'(1);
      req_bus_valid_q <= pop;
      req_bus_addr_q  <= pop ? head_addr : '0;
      req_bus_entry_q <= pop ? head_entry : '0;
    end
  end

  assign req_valid     = req_valid_q;
  assign req_more      = req_more_q;
  assign req_bus_valid = req_bus_valid_q;
  assign req_bus_addr  = req_bus_addr_q;
  assign req_bus_entry = req_bus_entry_q;

  assign busy = (count_q != '0) || req_bus_valid_q;

endmodule
