// Power window of the testbench runs
module phe_power_window;

  string test_name;
  int window_cycles;
  int idle_start;
  bit window_open;
  bit counting;
  bit sample;
  longint start_cycle;

  // run settings
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("power_cycles=%d", window_cycles)) begin
      window_cycles = 1600;
    end
    if (!$value$plusargs("power_idle_start=%d", idle_start)) begin
      idle_start = 200;
    end
    window_open = 1'b0;
    counting = 1'b0;
    sample = 1'b0;
    start_cycle = 0;
  end

  // Sampling a quarter period after each clock edge leaves glitches uncounted,
  // as in sign-off's power; the counters of the netlists run on each change of sample.
  always @(phe_top_tb.mclk) begin
    #(phe_top_tb.period_ns / 4.0);
    sample = !sample;
  end

  // open the window where the run opens its own
  always @(posedge phe_top_tb.mclk) begin
    if (!window_open && phe_top_tb.bench_running && phe_top_tb.cycle > 0) begin
      if (test_name == "idle" ? phe_top_tb.cycle == idle_start : phe_top_tb.window_start == phe_top_tb.cycle) begin
        window_open = 1'b1;
        counting = 1'b1;
        start_cycle = phe_top_tb.cycle;
        $display("POWER WINDOW START cycle %0d time %0t", phe_top_tb.cycle, $realtime);
      end
    end
    else if (counting && phe_top_tb.cycle == start_cycle + window_cycles) begin
      counting = 1'b0;
      $display("POWER WINDOW END cycle %0d time %0t", phe_top_tb.cycle, $realtime);
    end
  end

endmodule
