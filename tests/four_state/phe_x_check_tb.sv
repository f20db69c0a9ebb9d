// Four-state reset bench of the top
module phe_x_check_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import phe_pkg::*;

  localparam int RESET_RCLK_CYCLES = 8;
  localparam int SETTLE_CYCLES     = 8;
  localparam int READ_LATENCY      = 6;
  localparam int LINES             = 8;
  localparam int WATCHDOG_NS       = 20000;

  // design ports
  logic                          mclk;
  logic                          rclk;
  logic                          mrst_n;
  logic                          rrst_n;
  logic [CHAINS-1:0]             scan_out;
  logic [LANES-1:0]              hint_valid;
  logic [LANES-1:0]              hint_ready;
  logic [LANES*FLIT_W-1:0]       hint_flit;
  logic [LANES-1:0]              snp_valid;
  logic [LANES-1:0]              snp_ready;
  logic [LANES*LINE_ADDR_W-1:0]  snp_addr;
  logic [LANES-1:0]              snp_wb;
  logic [LANES-1:0]              dmd_valid;
  logic [LANES-1:0]              dmd_ready;
  logic [LANES*LINE_ADDR_W-1:0]  dmd_addr;
  logic [LANES*DMD_ID_W-1:0]     dmd_id;
  logic [LANES-1:0]              dmd_rsp_valid;
  logic [LANES-1:0]              dmd_rsp_hit;
  logic [LANES*DMD_ID_W-1:0]     dmd_rsp_id;
  logic                          ret_valid;
  logic [LANE_W-1:0]             ret_lane;
  logic [DMD_ID_W-1:0]           ret_id;
  logic                          ret_last;
  logic [REQUESTER_W-1:0]        ret_requester;
  logic [STREAM_W-1:0]           ret_stream;
  logic [DIR_W-1:0]              ret_dir;
  logic                          ret_err;
  logic                          ret_stale;
  logic [BEAT_W-1:0]             ret_data;
  logic                          mc_req_valid;
  logic [LINE_ADDR_W-1:0]        mc_req_addr;
  logic [TAG_W-1:0]              mc_req_tag;
  logic                          mc_req_credit;
  logic                          mc_rd_valid;
  logic [TAG_W-1:0]              mc_rd_tag;
  logic [LINE_W-1:0]             mc_rd_data;
  logic                          reg_req;
  logic                          reg_ack;
  logic                          reg_write;
  logic [7:0]                    reg_addr;
  logic [31:0]                   reg_wdata;
  logic [31:0]                   reg_rdata;

  // checking state
  bit mclk_checks;
  bit rclk_checks;
  int faults;
  int reads_issued;
  int responses;
  int hits;
  int beats;
  int acks;

  // Clocks: mclk 1.111 ns, rclk 10 ns
  initial begin
    mclk = 1'b0;
    forever begin
      #0.556 mclk = 1'b1;
      #0.555 mclk = 1'b0;
    end
  end

  initial begin
    rclk = 1'b0;
    forever #5 rclk = ~rclk;
  end

  phe_top dut (
    .mclk          (mclk),
    .rclk          (rclk),
    .mrst_n        (mrst_n),
    .rrst_n        (rrst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .hint_valid    (hint_valid),
    .hint_ready    (hint_ready),
    .hint_flit     (hint_flit),
    .snp_valid     (snp_valid),
    .snp_ready     (snp_ready),
    .snp_addr      (snp_addr),
    .snp_wb        (snp_wb),
    .dmd_valid     (dmd_valid),
    .dmd_ready     (dmd_ready),
    .dmd_addr      (dmd_addr),
    .dmd_id        (dmd_id),
    .dmd_rsp_valid (dmd_rsp_valid),
    .dmd_rsp_hit   (dmd_rsp_hit),
    .dmd_rsp_id    (dmd_rsp_id),
    .ret_valid     (ret_valid),
    .ret_ready     (1'b1),
    .ret_lane      (ret_lane),
    .ret_id        (ret_id),
    .ret_last      (ret_last),
    .ret_requester (ret_requester),
    .ret_stream    (ret_stream),
    .ret_dir       (ret_dir),
    .ret_err       (ret_err),
    .ret_stale     (ret_stale),
    .ret_data      (ret_data),
    .mc_req_valid  (mc_req_valid),
    .mc_req_addr   (mc_req_addr),
    .mc_req_tag    (mc_req_tag),
    .mc_req_credit (mc_req_credit),
    .mc_rd_valid   (mc_rd_valid),
    .mc_rd_tag     (mc_rd_tag),
    .mc_rd_dir     (2'd1),
    .mc_rd_err     (1'b0),
    .mc_rd_data    (mc_rd_data),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata)
  );

  function automatic void fault(string text);
    faults++;
    if (faults <= 20) begin
      $display("%0t: %s", $realtime, text);
    end
  endfunction

  function automatic logic [LINE_ADDR_W-1:0] line_address(int line);
    return LINE_ADDR_W'(46'h1234_0000 + line * 46'h10_0041);
  endfunction

  // Check mclk outputs in the middle of each cycle
  always @(negedge mclk) begin
    if (mclk_checks) begin
      if ($isunknown({hint_ready, snp_ready, dmd_ready})) fault($sformatf("ready unknown: hint %b snoop %b demand %b", hint_ready, snp_ready, dmd_ready));
      if ($isunknown({dmd_rsp_valid, dmd_rsp_hit})) fault($sformatf("response unknown: valid %b hit %b", dmd_rsp_valid, dmd_rsp_hit));
      if ($isunknown({ret_valid, ret_last})) fault($sformatf("return unknown: valid %b last %b", ret_valid, ret_last));
      if ($isunknown(mc_req_valid)) fault("mc_req_valid unknown");
      if ($isunknown(scan_out)) fault($sformatf("scan_out unknown: %b", scan_out));
      for (int lane = 0; lane < LANES; lane++) begin
        if (dmd_rsp_valid[lane] === 1'b1 && $isunknown(dmd_rsp_id[lane*DMD_ID_W +: DMD_ID_W])) fault($sformatf("dmd_rsp_id of lane %0d unknown", lane));
      end
      if (ret_valid === 1'b1 && $isunknown({ret_lane, ret_id, ret_requester, ret_stream, ret_dir, ret_err, ret_stale, ret_data})) fault("return fields unknown while ret_valid is high");
      if (mc_req_valid === 1'b1 && $isunknown({mc_req_addr, mc_req_tag})) fault("request address or tag unknown while mc_req_valid is high");
    end
  end

  // Check rclk outputs in the middle of each cycle
  always @(negedge rclk) begin
    if (rclk_checks) begin
      if ($isunknown(reg_ack)) fault("reg_ack unknown");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) fault("reg_rdata unknown while reg_ack is high");
    end
  end

  // Count traffic
  always @(negedge mclk) begin
    if (mclk_checks) begin
      reads_issued += int'(mc_req_valid === 1'b1);
      responses += $countones(dmd_rsp_valid);
      hits += $countones(dmd_rsp_valid & dmd_rsp_hit);
      beats += int'(ret_valid === 1'b1);
    end
  end

  // Memory controller: each read answered after a fixed latency, its credit with the data
  logic [TAG_W-1:0] read_tags [$];
  int               read_due  [$];
  int               cycle;
  always @(negedge mclk) begin
    cycle++;
    mc_rd_valid <= 1'b0;
    mc_req_credit <= 1'b0;
    if (mc_req_valid === 1'b1) begin
      read_tags.push_back(mc_req_tag);
      read_due.push_back(cycle + READ_LATENCY);
    end
    if (read_due.size() > 0 && read_due[0] <= cycle) begin
      logic [TAG_W-1:0] tag;
      tag = read_tags.pop_front();
      void'(read_due.pop_front());
      mc_rd_valid <= 1'b1;
      mc_rd_tag <= tag;
      mc_rd_data <= {LINE_W / 32{23'h5a5a5a, tag}};
      mc_req_credit <= 1'b1;
    end
  end

  // One register access, four-phase
  task automatic register_access(bit write, logic [7:0] address, logic [31:0] data);
    @(negedge rclk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1) @(negedge rclk);
    acks++;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) @(negedge rclk);
  endtask

  // One transfer on a lane of a valid-ready interface
  task automatic send_hint(int lane, int line);
    @(negedge mclk);
    hint_flit[lane*FLIT_W +: FLIT_W] = {8'(line), 10'(lane), line_address(line)};
    hint_valid[lane] = 1'b1;
    while (hint_ready[lane] !== 1'b1) @(negedge mclk);
    @(negedge mclk);
    hint_valid[lane] = 1'b0;
  endtask

  task automatic send_demand(int lane, int line);
    @(negedge mclk);
    dmd_addr[lane*LINE_ADDR_W +: LINE_ADDR_W] = line_address(line);
    dmd_id[lane*DMD_ID_W +: DMD_ID_W] = DMD_ID_W'(8'h40 + line);
    dmd_valid[lane] = 1'b1;
    while (dmd_ready[lane] !== 1'b1) @(negedge mclk);
    @(negedge mclk);
    dmd_valid[lane] = 1'b0;
  endtask

  task automatic send_snoop(int lane, int line, bit writeback);
    @(negedge mclk);
    snp_addr[lane*LINE_ADDR_W +: LINE_ADDR_W] = line_address(line);
    snp_wb[lane] = writeback;
    snp_valid[lane] = 1'b1;
    while (snp_ready[lane] !== 1'b1) @(negedge mclk);
    @(negedge mclk);
    snp_valid[lane] = 1'b0;
  endtask

  // Watchdog
  initial begin
    #(WATCHDOG_NS * 1ns);
    $display("XCHECK FAIL: watchdog at %0d ns", WATCHDOG_NS);
    $fatal(1, "watchdog");
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Hold every input known and both resets low from the start
    mrst_n = 1'b0;
    rrst_n = 1'b0;
    hint_valid = '0;
    hint_flit = '0;
    snp_valid = '0;
    snp_addr = '0;
    snp_wb = '0;
    dmd_valid = '0;
    dmd_addr = '0;
    dmd_id = '0;
    mc_req_credit = 1'b0;
    mc_rd_valid = 1'b0;
    mc_rd_tag = '0;
    mc_rd_data = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    // Check that the run starts from unknown registers
    @(negedge mclk);
    if (!$isunknown({hint_ready, snp_ready, dmd_ready, dmd_rsp_valid, ret_valid, mc_req_valid})) begin
      fault("outputs known before any reset has acted, so the run did not start from X");
    end

    // Release rrst_n after 8 rclk cycles, then mrst_n (over 70 mclk cycles low)
    repeat (RESET_RCLK_CYCLES) @(negedge rclk);
    rrst_n = 1'b1;
    @(negedge mclk);
    mrst_n = 1'b1;
    $display("%0t: resets released", $realtime);

    // Check controls once the synchronized resets have passed
    repeat (SETTLE_CYCLES) @(negedge mclk);
    mclk_checks = 1'b1;
    @(negedge rclk);
    rclk_checks = 1'b1;
    $display("%0t: checking control outputs", $realtime);

    // Registers: timeout at its maximum, then a read of the credits
    register_access(1'b1, 8'h04, 32'hff);
    register_access(1'b0, 8'h08, 32'h0);

    // Hints, one a lane, then their reads
    for (int lane = 0; lane < LANES; lane++) begin
      automatic int line = lane;
      fork
        send_hint(line, line);
      join_none
    end
    wait fork;
    repeat (40) @(negedge mclk);

    // Demands for the same lines, and a snoop and a writeback of other lines
    for (int lane = 0; lane < LANES; lane++) begin
      automatic int line = lane;
      fork
        send_demand(line, line);
      join_none
    end
    fork
      send_snoop(0, LINES, 1'b0);
      send_snoop(1, LINES + 1, 1'b1);
    join
    wait fork;
    repeat (40) @(negedge mclk);
    register_access(1'b0, 8'h30, 32'h0);

    // Report
    $display("traffic: %0d reads, %0d responses (%0d hits), %0d return beats, %0d register accesses",
             reads_issued, responses, hits, beats, acks);
    if (reads_issued == 0 || responses != LANES || beats == 0) begin
      fault("too little traffic to check the data outputs");
    end
    if (faults != 0) begin
      $display("XCHECK FAIL: %0d unknown outputs or faults", faults);
      $fatal(1, "unknown outputs");
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
