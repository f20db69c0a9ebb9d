// Enables of one memory macro in an idle slice
module phe_sram_idle_check (
  input logic enable
);

  string path;
  int slice;
  logic [7:0] idle_slices;
  longint cycles_checked;
  longint cycles_asserted;
  bit reset_seen;

  // slice of this macro from its instance path
  initial begin
    path = $sformatf("%m");
    slice = -1;
    for (int index = 0; index + 8 < path.len(); index++) begin
      if (path.substr(index, index + 7) == "u_slice_") begin
        slice = path.getc(index + 8) - "0";
      end
    end
    if (!$value$plusargs("idle_slices=%h", idle_slices)) begin
      idle_slices = '0;
    end
    cycles_checked = 0;
    cycles_asserted = 0;
    reset_seen = 1'b0;
  end

  // sample on the free-running clock once the slice has left its reset
  always @(posedge phe_top_tb.mclk) begin
    if (slice >= 0 && phe_top_tb.dut.slice_reset_n[slice] === 1'b0) begin
      reset_seen = 1'b1;
    end
    if (slice >= 0 && idle_slices[slice] && reset_seen && phe_top_tb.dut.slice_reset_n[slice] === 1'b1) begin
      cycles_checked++;
      if (enable !== 1'b0) begin
        if (cycles_asserted < 5) begin
          $display("SRAM ENABLE ASSERTED slice %0d cycle %0d %s", slice, phe_top_tb.cycle, path);
        end
        cycles_asserted++;
      end
    end
  end

  // summary of this macro
  final begin
    if (slice >= 0 && idle_slices[slice]) begin
      $display("SRAM ENABLES slice %0d checked %0d asserted %0d %s", slice, cycles_checked, cycles_asserted, path);
    end
  end

endmodule
