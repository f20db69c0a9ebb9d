// Two-entry lane queue
module phe_lane_queue #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             accept_enable,
  input  logic             scan_en,

  // port side
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // steering side
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             second_valid,
  output logic [WIDTH-1:0] second_data,
  output logic             push
);

  logic       head_from_input;
  logic       head_from_second;
  logic       head_clock_enable;
  logic       head_clk;
  logic       second_clock_enable;
  logic       second_clk;
  logic [1:0] next_count;

  assign push = in_valid & in_ready;

  // slot moves
  assign head_from_second = pop & second_valid;
  assign head_from_input = push & (~head_valid | (pop & ~second_valid));

  // entries left after this cycle
  always_comb begin
    next_count = {1'b0, head_valid} + {1'b0, second_valid} + {1'b0, push} - {1'b0, pop};
  end

  // valid bits on the free clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid <= next_count != 2'd0;
      second_valid <= next_count == 2'd2;
    end
  end

  // The ready takes the earlier reset stages, so it falls before the queue
  // is cleared and rises on the edge that ends the reset.
  always_ff @(posedge clk) begin
    if (!accept_enable) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= next_count != 2'd2;
    end
  end

  // head clock runs while the queue holds or takes an entry
  assign head_clock_enable = push | head_valid | ~rst_n;

  phe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_from_input) begin
      head_data <= in_data;
    end else if (head_from_second) begin
      head_data <= second_data;
    end
  end

  // The second slot loads every push behind a valid head. When the head
  // leaves in the same cycle the entry goes to the head and this copy stays
  // invalid, which keeps the pop out of the gate enable.
  assign second_clock_enable = (push & head_valid) | ~rst_n;

  phe_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_data <= in_data;
  end

endmodule
