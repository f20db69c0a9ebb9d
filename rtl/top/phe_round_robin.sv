// Round-robin arbiter
module phe_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] winner
);

  logic [WIDTH-1:0] priority_mask;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_winner;
  logic [WIDTH-1:0] plain_winner;
  logic [WIDTH-1:0] next_mask;

  assign masked_request = request & priority_mask;

  // pick the first request at or above the pointer, else the first overall
  always_comb begin
    logic masked_seen;
    logic plain_seen;
    masked_seen = 1'b0;
    plain_seen = 1'b0;
    for (int index = 0; index < WIDTH; index++) begin
      masked_winner[index] = masked_request[index] & ~masked_seen;
      plain_winner[index] = request[index] & ~plain_seen;
      masked_seen = masked_seen | masked_request[index];
      plain_seen = plain_seen | request[index];
    end
  end

  assign winner = (|masked_request) ? masked_winner : plain_winner;

  // move the pointer past the winner once it is served
  always_comb begin
    logic passed;
    passed = 1'b0;
    for (int index = 0; index < WIDTH; index++) begin
      next_mask[index] = passed;
      passed = passed | winner[index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (advance && (|request)) begin
      priority_mask <= next_mask;
    end
  end

endmodule
