// Reset synchronizer
module phe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Synchronize both edges of the reset with plain flops. An asynchronous
  // assertion would reach ready outputs and clock-gate enables with no
  // timing relation to the neighbours' clock edges.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // bypass in scan
  assign rst_n_out = scan_mode ? rst_n_in : stage2;

endmodule
