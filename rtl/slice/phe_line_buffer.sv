// Line buffer
module phe_line_buffer
  import phe_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                     mclk,
  input  logic                     clock_root,
  input  logic                     clock_valid,
  input  logic                     reset,
  input  logic                     scan_en,

  // read data
  input  logic                     rd_valid,
  input  logic [ENTRY_W-1:0]       rd_entry,
  input  logic [DIR_W-1:0]         rd_dir,
  input  logic                     rd_err,
  input  logic [LINE_W-1:0]        rd_data,

  // fill to the tracker
  input  logic [ENTRIES-1:0]       entry_waiting,
  output logic                     fill_go,
  output logic [ENTRY_W-1:0]       fill_entry,
  output logic [DIR_W-1:0]         fill_dir,
  output logic                     fill_err,
  output logic                     fill_pending_next,

  // return reads
  input  logic                     read_request,
  input  logic [ENTRY_W-1:0]       read_entry,
  input  logic                     read_fresh,
  output logic                     read_go,
  output logic [BEAT_W-1:0]        line_low,
  output logic [BEAT_W-1:0]        line_high,

  output logic                     busy
);

  logic                 fill_valid_q;
  logic [ENTRY_W-1:0]   fill_entry_q;
  logic [DIR_W-1:0]     fill_dir_q;
  logic                 fill_err_q;
  logic [LINE_W-1:0]    fill_data_q;
  logic                 clock_read;

  logic                 take_port;
  logic                 fill_write;
  logic                 macro_enable;
  logic [ENTRY_W-1:0]   macro_addr;
  logic [BEAT_W-1:0]    rdata_low;
  logic [BEAT_W-1:0]    rdata_high;

  logic [LINE_W-1:0]    hold_q;
  logic                 clock_hold;

  // capture read data
  phe_clock_gate u_read_gate (
    .clk         (mclk),
    .enable      (rd_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (clock_read)
  );

  always_ff @(posedge clock_read) begin
    fill_entry_q <= rd_entry;
    fill_dir_q   <= rd_dir;
    fill_err_q   <= rd_err;
    fill_data_q  <= rd_data;
  end

  always_ff @(posedge clock_valid) begin
    fill_valid_q <= fill_pending_next;
  end

  // A return read wins the port, and the fill waits in its register. A second fill arriving while the
  // first waits needs that register, so the waiting fill takes the port from the read in that cycle.
  assign take_port         = fill_valid_q && rd_valid;
  assign fill_go           = fill_valid_q && (!read_request || rd_valid);
  assign read_go           = read_request && !take_port;
  assign fill_pending_next = !reset && (rd_valid || (fill_valid_q && !fill_go));

  // write only for an entry waiting for data
  always_comb begin
    fill_write = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (fill_entry_q == ENTRY_W'(e)) begin
        fill_write = entry_waiting[e];
      end
    end
  end

  assign macro_enable = read_go || (fill_go && fill_write);
  assign macro_addr   = read_go ? read_entry : fill_entry_q;

  // line macros, beat 0 and beat 1
  phe_line_ram u_ram_low (
    .clk    (clock_root),
    .enable (macro_enable),
    .write  (!read_go),
    .addr   (macro_addr),
    .wdata  (fill_data_q[BEAT_W-1:0]),
    .rdata  (rdata_low)
  );

  phe_line_ram u_ram_high (
    .clk    (clock_root),
    .enable (macro_enable),
    .write  (!read_go),
    .addr   (macro_addr),
    .wdata  (fill_data_q[LINE_W-1:BEAT_W]),
    .rdata  (rdata_high)
  );

  // hold the line read for a return
  phe_clock_gate u_hold_gate (
    .clk         (clock_root),
    .enable      (read_fresh || reset),
    .test_enable (scan_en),
    .gated_clk   (clock_hold)
  );

  always_ff @(posedge clock_hold) begin
    hold_q <= {rdata_high, rdata_low};
  end

  assign line_low  = read_fresh ? rdata_low : hold_q[BEAT_W-1:0];
  assign line_high = hold_q[LINE_W-1:BEAT_W];

  assign fill_entry = fill_entry_q;
  assign fill_dir   = fill_dir_q;
  assign fill_err   = fill_err_q;

  assign busy = fill_valid_q;

endmodule
