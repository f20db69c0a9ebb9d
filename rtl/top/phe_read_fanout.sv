// Read data fan-out to the slices
module phe_read_fanout
  import phe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // controller read data
  input  logic                 mc_rd_valid,
  input  logic [TAG_W-1:0]     mc_rd_tag,
  input  logic [DIR_W-1:0]     mc_rd_dir,
  input  logic                 mc_rd_err,
  input  logic [LINE_W-1:0]    mc_rd_data,

  // to the slices
  output logic [SLICES-1:0]    rd_next,
  output logic [SLICES-1:0]    rd_valid,
  output logic [ENTRY_W-1:0]   west_entry,
  output logic [DIR_W-1:0]     west_dir,
  output logic                 west_err,
  output logic [LINE_W-1:0]    west_data,
  output logic [ENTRY_W-1:0]   east_entry,
  output logic [DIR_W-1:0]     east_dir,
  output logic                 east_err,
  output logic [LINE_W-1:0]    east_data
);

  localparam int CAPTURE_W = ENTRY_W + DIR_W + 1 + LINE_W;

  logic [SLICE_W-1:0]   tag_slice;
  logic [SLICES-1:0]    tag_slice_onehot;
  logic                 east_load;
  logic                 west_load;
  logic                 west_clock_enable;
  logic                 east_clock_enable;
  logic                 west_clk;
  logic                 east_clk;
  logic [CAPTURE_W-1:0] capture_q;

  assign tag_slice = mc_rd_tag[TAG_W-1 -: SLICE_W];
  assign tag_slice_onehot = SLICES'(1) << tag_slice;

  // The port register runs on the ungated clock, because the port budget leaves no time
  // for a clock-gate enable decoded from mc_rd_valid.
  always_ff @(posedge clk) begin
    capture_q <= {mc_rd_tag[ENTRY_W-1:0], mc_rd_dir, mc_rd_err, mc_rd_data};
  end

  // slice valids, one cycle ahead of the line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_next  <= '0;
      rd_valid <= '0;
    end else begin
      rd_next  <= {SLICES{mc_rd_valid}} & tag_slice_onehot;
      rd_valid <= rd_next;
    end
  end

  // slices 2 and 3 sit east of the notch corner
  assign east_load = rd_next[2] | rd_next[3];
  assign west_load = (|rd_next) & ~east_load;

  // side registers load only for their own slices
  assign west_clock_enable = west_load | ~rst_n;
  assign east_clock_enable = east_load | ~rst_n;

  phe_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (west_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  phe_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (east_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge west_clk) begin
    {west_entry, west_dir, west_err, west_data} <= capture_q;
  end

  always_ff @(posedge east_clk) begin
    {east_entry, east_dir, east_err, east_data} <= capture_q;
  end

endmodule
