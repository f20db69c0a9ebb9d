// Hint ingress
module phe_hint_ingress
  import phe_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                                clock_root,
  input  logic                                clock_input,
  input  logic                                clock_valid,
  input  logic                                reset,
  input  logic                                scan_en,

  // steered hint
  input  logic                                hint_valid,
  input  logic [FLIT_W-1:0]                   hint_flit,
  input  logic                                cfg_hint_enable,

  // entry view
  input  logic [ENTRIES-1:0][LINE_ADDR_W-1:0] entry_addr,
  input  logic [ENTRIES-1:0]                  entry_live,
  input  logic                                write_buffer_full,

  // allocation
  output logic                                alloc_valid,
  output logic [ENTRIES-1:0]                  alloc_onehot,
  output logic [ENTRY_W-1:0]                  alloc_entry,
  output logic [FLIT_W-1:0]                   alloc_flit,

  // events
  output logic                                event_repeat,
  output logic                                event_live,
  output logic                                event_alloc,
  output logic                                event_alloc_full,
  output logic                                event_wbuf_drop,

  output logic                                busy
);

  localparam int ROW_W = 7;
  localparam int ROWS  = 1 << ROW_W;
  localparam int ROW_SKIP = 3;

  logic                   hint_valid_q;
  logic [FLIT_W-1:0]      hint_flit_q;

  logic                   lookup;
  logic [ROW_W-1:0]       lookup_row;
  // The history keeps the full flit, and only its line address is compared.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [FLIT_W-1:0]      history_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ROWS-1:0]        row_valid_q;

  logic                   check_valid_q;
  logic [FLIT_W-1:0]      check_flit_q;
  logic [ROW_W-1:0]       check_row_q;
  logic                   check_row_valid_q;
  logic                   check_same_row_q;
  logic                   clock_check;

  logic                   wrote_q;
  logic [LINE_ADDR_W-1:0] written_addr_q;
  logic                   clock_written;
  logic                   clock_row_valid;

  logic                   bypass;
  logic [LINE_ADDR_W-1:0] stored_addr;
  logic                   stored_valid;
  logic                   repeated;
  logic                   history_write;
  logic [ENTRIES-1:0]     live_match;
  logic                   live_hit;
  logic [ENTRIES-1:0]     first_free;
  logic                   free_any;
  logic                   allocate;
  logic [4:0]             events_q;

  // capture steered hint
  always_ff @(posedge clock_valid) begin
    hint_valid_q <= !reset && hint_valid;
  end

  always_ff @(posedge clock_input) begin
    hint_flit_q <= hint_flit;
  end

  // The row folds address bits 45:3 only. A fold of all 46 bits keeps the
  // address parity, which the slice hash also fixes, so a slice would reach
  // only half of its rows.
  always_comb begin
    lookup_row = '0;
    for (int bit_index = ROW_SKIP; bit_index < LINE_ADDR_W; bit_index++) begin
      lookup_row[(bit_index - ROW_SKIP) % ROW_W] = lookup_row[(bit_index - ROW_SKIP) % ROW_W] ^ hint_flit_q[bit_index];
    end
  end

  assign lookup = hint_valid_q && cfg_hint_enable;

  // register lookup stage
  always_ff @(posedge clock_root) begin
    if (reset) begin
      check_valid_q <= 1'b0;
    end else begin
      check_valid_q <= lookup;
    end
  end

  phe_clock_gate u_check_gate (
    .clk         (clock_root),
    .enable      (lookup || reset),
    .test_enable (scan_en),
    .gated_clk   (clock_check)
  );

  // The row of the hint ahead is written in this cycle, so the macro would return the old word.
  always_ff @(posedge clock_check) begin
    check_flit_q      <= hint_flit_q;
    check_row_q       <= lookup_row;
    check_row_valid_q <= row_valid_q[lookup_row];
    check_same_row_q  <= lookup_row == check_row_q;
  end

  // compare with stored hint
  assign bypass       = check_same_row_q && wrote_q;
  assign stored_addr  = bypass ? written_addr_q : history_rdata[LINE_ADDR_W-1:0];
  assign stored_valid = bypass || check_row_valid_q;
  assign repeated     = stored_valid && (stored_addr == check_flit_q[LINE_ADDR_W-1:0]);

  assign history_write = check_valid_q && !repeated;

  // history macro
  phe_history_rf u_history (
    .clk   (clock_root),
    .read  (lookup),
    .raddr (lookup_row),
    .rdata (history_rdata),
    .write (history_write),
    .waddr (check_row_q),
    .wdata (check_flit_q)
  );

  // mark written rows
  phe_clock_gate u_row_valid_gate (
    .clk         (clock_root),
    .enable      (history_write || reset),
    .test_enable (scan_en),
    .gated_clk   (clock_row_valid)
  );

  always_ff @(posedge clock_row_valid) begin
    for (int row = 0; row < ROWS; row++) begin
      row_valid_q[row] <= !reset && (row_valid_q[row] || (check_row_q == ROW_W'(row)));
    end
  end

  // keep last write for bypass
  always_ff @(posedge clock_root) begin
    if (reset) begin
      wrote_q <= 1'b0;
    end else begin
      wrote_q <= history_write;
    end
  end

  phe_clock_gate u_written_gate (
    .clk         (clock_root),
    .enable      (history_write || reset),
    .test_enable (scan_en),
    .gated_clk   (clock_written)
  );

  always_ff @(posedge clock_written) begin
    written_addr_q <= check_flit_q[LINE_ADDR_W-1:0];
  end

  // compare with live entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_live
    assign live_match[e] = entry_live[e] && (entry_addr[e] == check_flit_q[LINE_ADDR_W-1:0]);
  end

  assign live_hit = |live_match;

  // pick lowest free entry
  always_comb begin
    logic found;
    found = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      first_free[e] = !entry_live[e] && !found;
      found         = found || !entry_live[e];
    end
    free_any = found;
  end

  always_comb begin
    alloc_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (first_free[e]) begin
        alloc_entry = alloc_entry | ENTRY_W'(e);
      end
    end
  end

  // allocate
  assign allocate     = history_write && !live_hit && free_any && !write_buffer_full;
  assign alloc_valid  = allocate;
  assign alloc_onehot = first_free & {ENTRIES{allocate}};
  assign alloc_flit   = check_flit_q;

  // register events
  always_ff @(posedge clock_root) begin
    if (reset) begin
      events_q <= '0;
    end else begin
      events_q[0] <= check_valid_q && repeated;
      events_q[1] <= history_write && live_hit;
      events_q[2] <= allocate;
      events_q[3] <= history_write && !live_hit && !free_any;
      events_q[4] <= history_write && !live_hit && free_any && write_buffer_full;
    end
  end

  assign event_repeat     = events_q[0];
  assign event_live       = events_q[1];
  assign event_alloc      = events_q[2];
  assign event_alloc_full = events_q[3];
  assign event_wbuf_drop  = events_q[4];

  assign busy = hint_valid_q || check_valid_q || (|events_q);

endmodule
