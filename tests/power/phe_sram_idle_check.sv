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

  // reset of this macro's slice, at the slice's own port
  logic slice_reset_n;
  always_comb begin
    case (slice)
      0: slice_reset_n = phe_top_tb.dut.u_slice_0.mrst_n;
      1: slice_reset_n = phe_top_tb.dut.u_slice_1.mrst_n;
      2: slice_reset_n = phe_top_tb.dut.u_slice_2.mrst_n;
      3: slice_reset_n = phe_top_tb.dut.u_slice_3.mrst_n;
      4: slice_reset_n = phe_top_tb.dut.u_slice_4.mrst_n;
      5: slice_reset_n = phe_top_tb.dut.u_slice_5.mrst_n;
      6: slice_reset_n = phe_top_tb.dut.u_slice_6.mrst_n;
      7: slice_reset_n = phe_top_tb.dut.u_slice_7.mrst_n;
      default: slice_reset_n = 1'bx;
    endcase
  end

  // sample on the free-running clock once the slice has left its reset
  always @(posedge phe_top_tb.mclk) begin
    if (slice >= 0 && slice_reset_n === 1'b0) begin
      reset_seen = 1'b1;
    end
    if (slice >= 0 && idle_slices[slice] && reset_seen && slice_reset_n === 1'b1) begin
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
