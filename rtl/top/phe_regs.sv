// Configuration and counter registers
module phe_regs
  import phe_pkg::*;
(
  input  logic                      mclk,
  input  logic                      rclk,
  input  logic                      mrst_n,
  input  logic                      rrst_n,
  input  logic                      rrst_n_async,
  input  logic                      scan_en,

  // register port, rclk
  input  logic                      reg_req,
  output logic                      reg_ack,
  input  logic                      reg_write,
  input  logic [7:0]                reg_addr,
  input  logic [TIMEOUT_W-1:0]      reg_wdata,
  output logic [31:0]               reg_rdata,

  // events, mclk
  input  logic [SLICES*EVENTS-1:0]  slice_event,
  input  logic [LANES-1:0]          hint_accept,
  input  logic                      read_issued,
  input  logic                      credit_overflow,
  input  logic [4:0]                credits,

  // configuration, mclk
  output logic                      cfg_hint_enable,
  output logic [TIMEOUT_W-1:0]      cfg_timeout,
  output logic                      tick
);

  localparam int COUNTERS = 15;
  localparam int COUNT_W = 4;
  localparam int LOW_W = 8;
  localparam int HIGH_W = 32 - LOW_W;

  // counters in register map order from 0x10, with the slice event of each
  localparam int NO_EVENT           = -1;
  localparam int C_HINTS_ACCEPTED   = 0;
  localparam int C_READS_ISSUED     = 6;
  localparam int C_CREDIT_OVERFLOWS = 14;
  localparam int COUNTER_EVENT [COUNTERS] = '{
    NO_EVENT, EV_HINT_REPEAT, EV_HINT_LIVE, EV_ALLOC, EV_ALLOC_FULL, EV_WBUF_DROP, NO_EVENT,
    EV_RD_DROP, EV_DMD_HIT, EV_DMD_MISS, EV_SNP_DROP, EV_TIMEOUT, EV_STALE, EV_RD_ERR, NO_EVENT
  };

  localparam logic [7:0] A_CONTROL  = 8'h00;
  localparam logic [7:0] A_TIMEOUT  = 8'h04;
  localparam logic [7:0] A_CREDITS  = 8'h08;
  localparam logic [7:0] A_COUNTERS = 8'h10;

  // rclk front end
  logic                   request_level;
  logic                   request_write;
  logic [7:0]             request_addr;
  logic [TIMEOUT_W-1:0]   request_wdata;
  logic                   ack_synced;

  // mclk side
  logic                   request_synced;
  logic                   front_reset_n;
  logic                   front_wait;
  logic                   ack_level;
  logic [31:0]            read_data;
  logic [31:0]            read_value;
  logic                   access;
  logic                   write_access;
  logic                   read_repeat;
  logic [LOW_W-1:0]       counter_low [COUNTERS];
  logic                   counter_carry [COUNTERS];
  logic [HIGH_W-1:0]      counter_high [COUNTERS];
  logic [LOW_W-1:0]       selected_low;
  logic                   selected_carry;
  logic [HIGH_W-1:0]      selected_high;
  logic [COUNT_W-1:0]     increment [COUNTERS];
  logic [COUNT_W-1:0]     increment_next [COUNTERS];
  logic [COUNTERS-1:0]    counter_clear;
  logic [LANES-1:0]       hint_accept_seen;
  logic [3:0]             prescaler;

  // The request and its fields are sampled without reset, so a request held
  // across a register-port reset stays one access on the mclk side.
  always_ff @(posedge rclk) begin
    request_level <= reg_req;
    request_write <= reg_write;
    request_addr <= reg_addr;
    request_wdata <= reg_wdata;
  end

  phe_sync u_request_sync (
    .clk      (mclk),
    .async_in (request_level),
    .sync_out (request_synced)
  );

  // The front end's reset in mclk, taken from the rrst_n port through two
  // mclk flops of its own: low from the second mclk edge at power-on, so it
  // overlaps the domain's reset, which trails mrst_n by four mclk edges, for
  // any order and length of the two resets. It rises two mclk edges after
  // rrst_n does.
  phe_sync u_front_reset_sync (
    .clk      (mclk),
    .async_in (rrst_n_async),
    .sync_out (front_reset_n)
  );

  phe_sync u_ack_sync (
    .clk      (rclk),
    .async_in (ack_level),
    .sync_out (ack_synced)
  );

  // acknowledge and read data at the port
  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= ack_synced;
      if (ack_synced && !reg_ack) begin
        reg_rdata <= read_data;
      end
    end
  end

  // One access for each request level, then the acknowledge follows it down.
  // No access starts while the domain is in reset, nor, after a reset of both
  // domains, before the front end's reset has ended.
  assign access = request_synced & ~ack_level & mrst_n & ~front_wait;
  assign write_access = access & request_write;

  always_comb begin
    selected_low = '0;
    selected_carry = 1'b0;
    selected_high = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      if (request_addr == A_COUNTERS + 8'(4 * index)) begin
        selected_low = counter_low[index];
        selected_carry = counter_carry[index];
        selected_high = counter_high[index];
      end
    end
    case (request_addr)
      A_CONTROL: read_value = {31'b0, cfg_hint_enable};
      A_TIMEOUT: read_value = {{(32-TIMEOUT_W){1'b0}}, cfg_timeout};
      A_CREDITS: read_value = {27'b0, credits};
      default: read_value = {selected_high, selected_low};
    endcase
  end

  // A read that meets a counter with its carry still on the way is repeated
  // in the next cycle, before the acknowledge rises. The carry is then always
  // in, so every read is exact and no adder sits in the read path.
  assign read_repeat = access & ~request_write & selected_carry;

  // The reset keeps an access that the rclk half still holds: the acknowledge
  // level may only follow the request down, and the read data stays, so an
  // acknowledge on its way returns the data from before the reset, and a
  // request still high after the reset is not served a second time.
  //
  // While rrst_n is low too, the level is cleared, and it stays clear, with no
  // access started, until the front end's reset has ended (front_wait). The
  // rclk half's reset clears the acknowledge no later than the cleared level
  // would reach it, and a request held across both resets is served once after
  // both. At power-on the level starts unknown, an access that the reset
  // synchronizers let through before they settle may have set it, and the
  // request level holds no sample of reg_req until the first rclk edge, which
  // can come after mrst_n has ended. Waiting for the front end's reset, which
  // lasts at least four running rclk cycles, covers every order and length of
  // the two resets. A reset of one domain alone neither sets front_wait nor
  // clears the level. Read data changes only at an access, which waits for the
  // acknowledge level to fall.
  always_ff @(posedge mclk) begin
    if (!mrst_n) begin
      ack_level <= ack_level & request_synced & front_reset_n;
    end else if (front_wait) begin
      ack_level <= 1'b0;
    end else begin
      ack_level <= request_synced & ~read_repeat;
    end
  end

  always_ff @(posedge mclk) begin
    if (!mrst_n && !front_reset_n) begin
      front_wait <= 1'b1;
    end else if (front_reset_n) begin
      front_wait <= 1'b0;
    end
  end

  always_ff @(posedge mclk) begin
    if (access) begin
      read_data <= request_write ? 32'b0 : read_value;
    end
  end

  // configuration registers
  always_ff @(posedge mclk) begin
    if (!mrst_n) begin
      cfg_hint_enable <= 1'b1;
      cfg_timeout <= TIMEOUT_W'(8'h40);
    end else if (write_access) begin
      if (request_addr == A_CONTROL) begin
        cfg_hint_enable <= request_wdata[0];
      end
      if (request_addr == A_TIMEOUT) begin
        cfg_timeout <= request_wdata;
      end
    end
  end

  // tick prescaler
  always_ff @(posedge mclk) begin
    if (!mrst_n) begin
      prescaler <= '0;
      tick <= 1'b0;
    end else begin
      prescaler <= prescaler + 4'd1;
      tick <= prescaler == 4'(TICK_CYCLES - 1);
    end
  end

  // count the events of one cycle, added in the next
  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      increment_next[index] = '0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      increment_next[C_HINTS_ACCEPTED] = increment_next[C_HINTS_ACCEPTED] + COUNT_W'(hint_accept_seen[lane]);
    end
    for (int index = 0; index < COUNTERS; index++) begin
      if (COUNTER_EVENT[index] != NO_EVENT) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          increment_next[index] = increment_next[index] + COUNT_W'(slice_event[slice*EVENTS + COUNTER_EVENT[index]]);
        end
      end
    end
    increment_next[C_READS_ISSUED] = COUNT_W'(read_issued);
    increment_next[C_CREDIT_OVERFLOWS] = COUNT_W'(credit_overflow);
  end

  always_ff @(posedge mclk) begin
    if (!mrst_n) begin
      hint_accept_seen <= '0;
      for (int index = 0; index < COUNTERS; index++) begin
        increment[index] <= '0;
      end
    end else begin
      hint_accept_seen <= hint_accept;
      increment <= increment_next;
    end
  end

  // A write clears a counter to the events of that same cycle, so no event
  // is lost at the clear.
  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      counter_clear[index] = write_access & (request_addr == A_COUNTERS + 8'(4 * index));
    end
  end

  // The add is split in two: the low part takes the events and the high part
  // takes the low part's carry one cycle later. Each part has its own gate.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic              low_clock_enable;
    logic              low_clk;
    logic              high_clock_enable;
    logic              high_clk;
    logic [LOW_W:0]    low_sum;
    logic [LOW_W-1:0]  low;
    logic              carry;
    logic [HIGH_W-1:0] high;

    assign low_sum = {1'b0, low} + (LOW_W+1)'(increment[index]);

    assign low_clock_enable = (increment[index] != '0) | counter_clear[index] | ~mrst_n;

    phe_clock_gate u_low_gate (
      .clk         (mclk),
      .enable      (low_clock_enable),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk) begin
      if (!mrst_n) begin
        low <= '0;
      end else if (counter_clear[index]) begin
        low <= LOW_W'(increment[index]);
      end else begin
        low <= low_sum[LOW_W-1:0];
      end
    end

    always_ff @(posedge mclk) begin
      if (!mrst_n) begin
        carry <= 1'b0;
      end else begin
        carry <= low_sum[LOW_W] & ~counter_clear[index];
      end
    end

    assign high_clock_enable = carry | counter_clear[index] | ~mrst_n;

    phe_clock_gate u_high_gate (
      .clk         (mclk),
      .enable      (high_clock_enable),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge high_clk) begin
      if (!mrst_n) begin
        high <= '0;
      end else if (counter_clear[index]) begin
        high <= '0;
      end else begin
        high <= high + HIGH_W'(carry);
      end
    end

    assign counter_low[index] = low;
    assign counter_carry[index] = carry;
    assign counter_high[index] = high;
  end

endmodule
