// Top scan shift bench
`timescale 1ns/1ps
module phe_top_scan_shift_tb;

  import phe_pkg::*;

  localparam int MARGIN = 256;
  localparam int LIMIT  = 8192;

  logic              mclk;
  logic              rclk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] mclk_scan_in;
  logic [CHAINS-1:0] rclk_scan_in;
  logic [CHAINS-1:0] on_rclk;

  int    length   [CHAINS];
  int    inverted [CHAINS];
  string clock    [CHAINS];
  bit    sent     [CHAINS][LIMIT];
  bit    seen     [CHAINS][LIMIT];
  int    shifts;
  int    faults;
  string failed;

  // Shift clocks
  // rclk runs at another period than mclk, so a flop on the wrong clock
  // breaks the pattern of its chain.
  initial begin
    mclk = 1'b0;
    forever #5 mclk = ~mclk;
  end

  initial begin
    rclk = 1'b0;
    forever #7 rclk = ~rclk;
  end

  // Each chain's input from its clock's shift
  assign scan_in = (mclk_scan_in & ~on_rclk) | (rclk_scan_in & on_rclk);

  // Top netlist in shift mode, functional inputs low
  phe_top dut (
    .mclk          (mclk),
    .rclk          (rclk),
    .mrst_n        (1'b1),
    .rrst_n        (1'b1),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .hint_valid    ('0),
    .hint_ready    (),
    .hint_flit     ('0),
    .snp_valid     ('0),
    .snp_ready     (),
    .snp_addr      ('0),
    .snp_wb        ('0),
    .dmd_valid     ('0),
    .dmd_ready     (),
    .dmd_addr      ('0),
    .dmd_id        ('0),
    .dmd_rsp_valid (),
    .dmd_rsp_hit   (),
    .dmd_rsp_id    (),
    .ret_valid     (),
    .ret_ready     (1'b0),
    .ret_lane      (),
    .ret_id        (),
    .ret_last      (),
    .ret_requester (),
    .ret_stream    (),
    .ret_dir       (),
    .ret_err       (),
    .ret_stale     (),
    .ret_data      (),
    .mc_req_valid  (),
    .mc_req_addr   (),
    .mc_req_tag    (),
    .mc_req_credit (1'b0),
    .mc_rd_valid   (1'b0),
    .mc_rd_tag     ('0),
    .mc_rd_dir     ('0),
    .mc_rd_err     (1'b0),
    .mc_rd_data    ('0),
    .reg_req       (1'b0),
    .reg_ack       (),
    .reg_write     (1'b0),
    .reg_addr      ('0),
    .reg_wdata     ('0),
    .reg_rdata     ()
  );

  // Shift random bits into the chains of one clock, sampling each output before the next edge
  task automatic shift(input bit domain);
    repeat (2) begin
      if (domain) @(negedge rclk);
      else @(negedge mclk);
    end
    for (int step = 0; step < shifts; step++) begin
      if (domain) @(negedge rclk);
      else @(negedge mclk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_rclk[chain] == domain) begin
          seen[chain][step] = scan_out[chain];
          sent[chain][step] = 1'($urandom);
          if (domain) rclk_scan_in[chain] = sent[chain][step];
          else mclk_scan_in[chain] = sent[chain][step];
        end
      end
    end
  endtask

  // Find the shift distance at which the output repeats the input
  function automatic string polarity_name(int flipped);
    return flipped ? "inverting" : "not inverting";
  endfunction

  function automatic int measure(int chain, output int flipped);
    for (int distance = 0; distance + MARGIN <= shifts; distance++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match;
        match = 1'b1;
        for (int step = distance; step < shifts && match; step++) begin
          match = seen[chain][step] == (sent[chain][step - distance] ^ bit'(polarity));
        end
        if (match) begin
          flipped = polarity;
          return distance;
        end
      end
    end
    flipped = 0;
    return -1;
  endfunction

  initial begin
    int longest;

    // Read expected lengths, inversions and clocks
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain]) ||
          !$value$plusargs($sformatf("clock%0d=%%s", chain), clock[chain])) begin
        $fatal(1, "no length, inversion or clock given for chain %0d", chain);
      end
      on_rclk[chain] = clock[chain] == "rclk";
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    shifts = longest + MARGIN;
    if (shifts > LIMIT) begin
      $fatal(1, "chains of %0d flops exceed the bench's %0d shifts", longest, LIMIT);
    end
    $display("Shifting %0d random bits through %0d chains, %0d on rclk", shifts, CHAINS, $countones(on_rclk));

    // Shift both clocks' chains at once
    mclk_scan_in = '0;
    rclk_scan_in = '0;
    fork
      shift(1'b0);
      shift(1'b1);
    join

    // Compare each chain with the netlist
    faults = 0;
    failed = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      int distance;
      int flipped;
      distance = measure(chain, flipped);
      if (distance < 0) begin
        $display("chain %0d (%s): FAIL, the output never repeats the input (netlist: %0d flops)", chain,
                 clock[chain], length[chain]);
      end else if (distance != length[chain] || flipped != inverted[chain]) begin
        $display("chain %0d (%s): FAIL, %0d shifts %s, netlist %0d flops %s", chain, clock[chain],
                 distance, polarity_name(flipped), length[chain], polarity_name(inverted[chain]));
      end else begin
        $display("chain %0d (%s): %0d shifts, %s, pattern intact", chain, clock[chain], distance,
                 polarity_name(flipped));
        continue;
      end
      faults++;
      failed = {failed, $sformatf(" %0d", chain)};
    end

    if (faults != 0) begin
      $display("TOP SCAN SHIFT FAIL on chains%s", failed);
      $fatal(1, "%0d chains failed", faults);
    end
    $display("TOP SCAN SHIFT PASS");
    $finish;
  end

endmodule
