// Home-slice hash
module phe_hash
  import phe_pkg::*;
(
  input  logic [LINE_ADDR_W-1:0] line_address,
  output logic [SLICE_W-1:0]     home_slice
);

  localparam int GROUPS = (LINE_ADDR_W + SLICE_W - 1) / SLICE_W;

  logic [GROUPS*SLICE_W-1:0] padded_address;

  assign padded_address = {{(GROUPS*SLICE_W-LINE_ADDR_W){1'b0}}, line_address};

  // fold the address in groups of three bits
  always_comb begin
    home_slice = '0;
    for (int group = 0; group < GROUPS; group++) begin
      home_slice = home_slice ^ padded_address[group*SLICE_W +: SLICE_W];
    end
  end

endmodule
