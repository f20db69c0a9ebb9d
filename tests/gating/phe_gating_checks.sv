// Clock-gate and macro checks

package phe_gating_pkg;

  localparam int SLICE_COUNT = 8;

  // cycles that a slice must have been quiet before the checks apply: the root enable flop, the
  // input valid registers, the event registers and the timeout events of a tick (one a cycle, at
  // most 32) all let go within this time
  localparam int SETTLE_CYCLES = 40;

  // cycles that a slice must have held an entry before its root gate must be open
  localparam int HOLD_CYCLES = 2;

  // checkers that found their instance, by slice
  int root_gates [SLICE_COUNT];
  int history_macros [SLICE_COUNT];
  int line_macros [SLICE_COUNT];

  // slice number from an instance path, -1 outside the slices
  function automatic int slice_of(string path);
    for (int index = 0; index + 8 < path.len(); index++) begin
      if (path.substr(index, index + 7) == "u_slice_" && path.getc(index + 8) >= "0" && path.getc(index + 8) <= "7") begin
        return int'(path.getc(index + 8)) - int'("0");
      end
    end
    return -1;
  endfunction

  function automatic bit path_has(string path, string part);
    for (int index = 0; index + part.len() <= path.len(); index++) begin
      if (path.substr(index, index + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // history row of a line address, as the interface defines it: the XOR of the 7-bit groups of
  // bits 45:3, bit 45 alone in the last group
  function automatic logic [6:0] history_row_of(logic [45:0] line);
    return line[9:3] ^ line[16:10] ^ line[23:17] ^ line[30:24] ^ line[37:31] ^ line[44:38] ^ {6'b0, line[45]};
  endfunction

  function automatic void fail(string message);
    $display("ERROR: %s", message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

endpackage

// which slices have been quiet long enough for the checks
module phe_quiet_monitor;

  import phe_gating_pkg::*;

  logic [SLICE_COUNT-1:0] run_idle_slices;
  logic [SLICE_COUNT-1:0] idle_settled;
  logic [SLICE_COUNT-1:0] quiet_settled;
  logic [SLICE_COUNT-1:0] held_settled;
  int idle_count [SLICE_COUNT];
  int quiet_count [SLICE_COUNT];
  int held_count [SLICE_COUNT];
  bit names_checked;

  initial begin
    if (!$value$plusargs("idle_slices=%h", run_idle_slices)) begin
      run_idle_slices = '0;
    end
    idle_settled = '0;
    quiet_settled = '0;
    held_settled = '0;
    names_checked = 1'b0;
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      idle_count[slice] = 0;
      quiet_count[slice] = 0;
      held_count[slice] = 0;
    end
  end

  always @(posedge phe_top_tb.mclk) begin
    bit active;
    // every checker must have found its instance, or the checks would pass unseen
    if (!names_checked) begin
      names_checked = 1'b1;
      for (int slice = 0; slice < SLICE_COUNT; slice++) begin
        if (root_gates[slice] < 1 || history_macros[slice] < 1 || line_macros[slice] < 2) begin
          fail($sformatf("gating checks found %0d root gates, %0d history and %0d line macros in slice %0d",
            root_gates[slice], history_macros[slice], line_macros[slice], slice));
        end
      end
    end

    // the slices leave reset four cycles after mrst_n is sampled high
    active = phe_top_tb.mrst_n === 1'b1 && phe_top_tb.mrst_high_edges >= 8 && phe_top_tb.scan_en === 1'b0;
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      bit idle;
      bit quiet;
      bit held;
      idle = active && (phe_top_tb.idle_slices[slice] || run_idle_slices[slice]);
      quiet = idle || (active && phe_top_tb.empty_slices[slice]);
      held = active && phe_top_tb.held_slices[slice];
      idle_count[slice] = idle ? idle_count[slice] + 1 : 0;
      quiet_count[slice] = quiet ? quiet_count[slice] + 1 : 0;
      held_count[slice] = held ? held_count[slice] + 1 : 0;
      if (idle_count[slice] == SETTLE_CYCLES) begin
        $display("cycle %0d: slice %0d idle, clock gates and macro enables checked", phe_top_tb.cycle, slice);
      end
      idle_settled[slice] = idle_count[slice] >= SETTLE_CYCLES;
      quiet_settled[slice] = quiet_count[slice] >= SETTLE_CYCLES;
      held_settled[slice] = held_count[slice] >= HOLD_CYCLES;
    end
  end

endmodule

// one clock gate: closed in an idle slice, and the root gate open in a slice with a live entry
module phe_gate_check (
  input logic enable
);

  import phe_gating_pkg::*;

  string path;
  int slice;
  bit root;

  initial begin
    path = $sformatf("%m");
    slice = slice_of(path);
    root = path_has(path, "u_root_gate");
    if (slice >= 0 && root) begin
      root_gates[slice]++;
    end
  end

  // Enables come from registers and settle while the clock is high; the cell's latch takes them
  // while it is low, so they are sampled at the falling edge.
  always @(negedge phe_top_tb.mclk) begin
    if (slice >= 0) begin
      if (phe_top_tb.u_quiet_monitor.idle_settled[slice] && enable !== 1'b0) begin
        fail($sformatf("cycle %0d: clock gate open in idle slice %0d: %s", phe_top_tb.cycle, slice, path));
      end
      if (root && phe_top_tb.u_quiet_monitor.held_settled[slice] && enable !== 1'b1) begin
        fail($sformatf("cycle %0d: root clock gate closed in slice %0d, which holds a live entry", phe_top_tb.cycle, slice));
      end
    end
  end

endmodule

// one macro enable: low in an idle or empty slice
module phe_macro_enable_check #(
  parameter bit LINE = 1'b0
) (
  input logic enable
);

  import phe_gating_pkg::*;

  string path;
  int slice;

  initial begin
    path = $sformatf("%m");
    slice = slice_of(path);
    if (slice >= 0 && LINE) begin
      line_macros[slice]++;
    end
  end

  always @(negedge phe_top_tb.mclk) begin
    if (slice >= 0 && phe_top_tb.u_quiet_monitor.quiet_settled[slice] && enable !== 1'b0) begin
      fail($sformatf("cycle %0d: macro enable asserted in slice %0d, which holds no entry: %s", phe_top_tb.cycle, slice, path));
    end
  end

endmodule

// history macro: a read on the edge that writes its row returns the row's earlier word
module phe_history_port_check (
  input logic        clk,
  input logic        read,
  input logic [6:0]  raddr,
  input logic [63:0] rdata,
  input logic        write,
  input logic [6:0]  waddr,
  input logic [63:0] wdata,
  input logic [63:0] wmask
);

  import phe_gating_pkg::*;

  string path;
  int slice;
  logic [63:0] rows [128];
  bit known [128];
  bit pending;
  logic [63:0] expected;
  logic [6:0] expected_row;

  initial begin
    path = $sformatf("%m");
    slice = slice_of(path);
    if (slice >= 0) begin
      history_macros[slice]++;
    end
    pending = 1'b0;
    for (int row = 0; row < 128; row++) begin
      known[row] = 1'b0;
    end
  end

  // Rows are modelled from the pins at each rising edge of the read clock, the slice's root clock
  // that both ports share. Rows never written since the start are not compared, as the macro has
  // no reset value.
  always @(posedge clk) begin
    // the read register still holds the word of the previous read
    if (pending && rdata !== expected) begin
      fail($sformatf("slice %0d history row %0d read %h, expected %h (the word before a write on the same edge)",
        slice, expected_row, rdata, expected));
    end
    pending = 1'b0;
    if (read === 1'b1 && known[raddr]) begin
      pending = 1'b1;
      expected = rows[raddr];
      expected_row = raddr;
    end
    if (write === 1'b1) begin
      // The row written is the fold of the line address in the flit written (bits 45:0). Writes
      // before the first reset has acted come from the power-up state and are not compared.
      if (phe_top_tb.mrst_seen_low && phe_top_tb.mrst_high_edges >= 8 && waddr !== history_row_of(wdata[45:0])) begin
        fail($sformatf("slice %0d history write of line %h to row %0d, expected row %0d (fold of bits 45:3)",
          slice, wdata[45:0], waddr, history_row_of(wdata[45:0])));
      end
      rows[waddr] = (rows[waddr] & ~wmask) | (wdata & wmask);
      known[waddr] = known[waddr] || wmask == '1;
    end
  end

endmodule

// Read data that does not hold: after each edge of a macro's clock that is not a read, the
// macro's output becomes the inverse of the word last read, until the next read sets it again. A
// design that used a word later than the cycle after its read would then show the inverted word at
// the ports, where the bench's model checks it. The
// read of an edge is sampled as the model samples it, and the output is replaced at the falling
// edge, after the registers that capture the read data at the rising edge have taken it.
// One module for each macro type, as each writes its own model's output.
module phe_line_read_poison (
  input logic         clk,
  input logic         read,
  input logic [255:0] rdata
);

  bit read_edge;
  logic [255:0] word;

  initial begin
    read_edge = 1'b0;
    word = '0;
  end

  always @(posedge clk) begin
    read_edge = read === 1'b1;
  end

  always @(negedge clk) begin
    if (read_edge) begin
      word = rdata;
    end else begin
      fakeram7_64x256.rd_out = ~word;
    end
  end

endmodule

module phe_tracker_read_poison (
  input logic        clk,
  input logic        read,
  input logic [27:0] rdata
);

  bit read_edge;
  logic [27:0] word;

  initial begin
    read_edge = 1'b0;
    word = '0;
  end

  always @(posedge clk) begin
    read_edge = read === 1'b1;
  end

  always @(negedge clk) begin
    if (read_edge) begin
      word = rdata;
    end else begin
      fakeram7_64x28.rd_out = ~word;
    end
  end

endmodule

module phe_history_read_poison (
  input logic        clk,
  input logic        read,
  input logic [63:0] rdata
);

  bit read_edge;
  logic [63:0] word;

  initial begin
    read_edge = 1'b0;
    word = '0;
  end

  always @(posedge clk) begin
    read_edge = read === 1'b1;
  end

  always @(negedge clk) begin
    if (read_edge) begin
      word = rdata;
    end else begin
      fakeregfile_128x64.rdata_out = ~word;
    end
  end

endmodule

// Bind the checkers
// They sit in the kit's clock-gate cell and in the macro models, so they read only cell and macro
// pins, which keep their hierarchical names in the RTL and in a flattened netlist alike. Each takes
// its slice from its own instance path.
bind phe_top_tb phe_quiet_monitor u_quiet_monitor ();
bind ICGx1_ASAP7_75t_L phe_gate_check u_gate_check (.enable(ENA));
bind fakeram7_64x256 phe_macro_enable_check #(.LINE(1'b1)) u_enable_check (.enable(ce_in));
bind fakeram7_64x28 phe_macro_enable_check u_enable_check (.enable(ce_in));
bind fakeregfile_128x64 phe_macro_enable_check u_read_enable_check (.enable(ren_in));
bind fakeregfile_128x64 phe_macro_enable_check u_write_enable_check (.enable(wen_in));
bind fakeregfile_128x64 phe_history_port_check u_port_check (
  .clk(rclk), .read(ren_in), .raddr(raddr_in), .rdata(rdata_out),
  .write(wen_in), .waddr(waddr_in), .wdata(wdata_in), .wmask(wmask_in));
bind fakeram7_64x256 phe_line_read_poison u_read_poison (.clk(clk), .read(ce_in && !we_in), .rdata(rd_out));
bind fakeram7_64x28 phe_tracker_read_poison u_read_poison (.clk(clk), .read(ce_in && !we_in), .rdata(rd_out));
bind fakeregfile_128x64 phe_history_read_poison u_read_poison (.clk(rclk), .read(ren_in), .rdata(rdata_out));
