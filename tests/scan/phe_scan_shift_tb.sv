// Slice scan shift bench
`timescale 1ns/1ps
module phe_scan_shift_tb;

  import phe_pkg::*;

  localparam int MARGIN = 128;
  localparam int LIMIT  = 8192;

  logic                     mclk;
  logic [SLICE_CHAINS-1:0]  scan_in;
  logic [SLICE_CHAINS-1:0]  scan_out;

  int length   [SLICE_CHAINS];
  int inverted [SLICE_CHAINS];
  bit sent     [SLICE_CHAINS][LIMIT];
  bit seen     [SLICE_CHAINS][LIMIT];
  int shifts;
  int faults;

  // Shift clock, 10 ns
  initial begin
    mclk = 1'b0;
    forever #5 mclk = ~mclk;
  end

  // Slice netlist in shift mode, functional inputs low
  phe_slice dut (
    .mclk              (mclk),
    .mrst_n            (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .wake              (1'b0),
    .hint_valid        (1'b0),
    .hint_flit         ('0),
    .dmd_valid         (1'b0),
    .dmd_addr          ('0),
    .dmd_lane          ('0),
    .dmd_id            ('0),
    .snp_valid         (1'b0),
    .snp_addr          ('0),
    .snp_wb            (1'b0),
    .rd_valid          (1'b0),
    .rd_next           (1'b0),
    .rd_entry          ('0),
    .rd_dir            ('0),
    .rd_err            (1'b0),
    .rd_data           ('0),
    .req_valid         (),
    .req_more          (),
    .req_grant         (1'b0),
    .req_bus_valid     (),
    .req_bus_addr      (),
    .req_bus_entry     (),
    .rsp_valid         (),
    .rsp_hit           (),
    .rsp_lane          (),
    .rsp_id            (),
    .ret_req           (),
    .ret_grant         (1'b0),
    .ret_bus_valid     (),
    .ret_bus_lane      (),
    .ret_bus_id        (),
    .ret_bus_last      (),
    .ret_bus_requester (),
    .ret_bus_stream    (),
    .ret_bus_dir       (),
    .ret_bus_err       (),
    .ret_bus_stale     (),
    .ret_bus_data      (),
    .cfg_hint_enable   (1'b0),
    .cfg_timeout       ('0),
    .tick              (1'b0),
    .slice_event       ()
  );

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

    // Read expected lengths and inversions
    longest = 0;
    for (int chain = 0; chain < SLICE_CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) begin
        $fatal(1, "no length or inversion given for chain %0d", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    shifts = longest + MARGIN;
    if (shifts > LIMIT) begin
      $fatal(1, "chains of %0d flops exceed the bench's %0d shifts", longest, LIMIT);
    end
    $display("Shifting %0d random bits through %0d chains", shifts, SLICE_CHAINS);

    // Shift random bits, sampling each output before the next edge
    scan_in = '0;
    repeat (2) @(negedge mclk);
    for (int step = 0; step < shifts; step++) begin
      @(negedge mclk);
      for (int chain = 0; chain < SLICE_CHAINS; chain++) begin
        seen[chain][step] = scan_out[chain];
        sent[chain][step] = 1'($urandom);
      end
      for (int chain = 0; chain < SLICE_CHAINS; chain++) begin
        scan_in[chain] = sent[chain][step];
      end
    end

    // Compare each chain with the netlist
    faults = 0;
    for (int chain = 0; chain < SLICE_CHAINS; chain++) begin
      int distance;
      int flipped;
      distance = measure(chain, flipped);
      if (distance < 0) begin
        $display("chain %0d: FAIL, the output never repeats the input (netlist: %0d flops)", chain, length[chain]);
        faults++;
      end else if (distance != length[chain] || flipped != inverted[chain]) begin
        $display("chain %0d: FAIL, %0d shifts %s, netlist %0d flops %s", chain,
                 distance, polarity_name(flipped), length[chain], polarity_name(inverted[chain]));
        faults++;
      end else begin
        $display("chain %0d: %0d shifts, %s, pattern intact", chain, distance, polarity_name(flipped));
      end
    end

    if (faults != 0) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "%0d chains failed", faults);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
