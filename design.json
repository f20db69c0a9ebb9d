{
 "top": "phe_top",
 "files": [
  "rtl/common/phe_pkg.sv",
  "rtl/slice/phe_entry_pkg.sv",
  "rtl/common/phe_clock_gate.sv",
  "rtl/common/phe_sync.sv",
  "rtl/common/phe_reset_sync.sv",
  "rtl/common/phe_line_ram.sv",
  "rtl/common/phe_tracker_ram.sv",
  "rtl/common/phe_history_rf.sv",
  "rtl/slice/phe_match.sv",
  "rtl/slice/phe_tracker.sv",
  "rtl/slice/phe_hint_ingress.sv",
  "rtl/slice/phe_launcher.sv",
  "rtl/slice/phe_line_buffer.sv",
  "rtl/slice/phe_slice_return.sv",
  "rtl/slice/phe_slice.sv",
  "rtl/top/phe_hash.sv",
  "rtl/top/phe_round_robin.sv",
  "rtl/top/phe_lane_queue.sv",
  "rtl/top/phe_steer.sv",
  "rtl/top/phe_req_arbiter.sv",
  "rtl/top/phe_read_fanout.sv",
  "rtl/top/phe_return_merge.sv",
  "rtl/top/phe_regs.sv",
  "rtl/top/phe_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "mclk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "rclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "mrst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rrst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "phe_top_tb",
  "files": [
   "tb/phe_tb_pkg.sv",
   "tb/phe_top_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=quarter",
   "+test=idle",
   "+test=latency",
   "+test=mrst",
   "+test=rrst",
   "+test=order",
   "+test=collide",
   "+test=random",
   "+test=regs",
   "+test=gating",
   "+test=fairness"
  ]
 },
 "spec": "doc/specification.rst",
 "model": null,
 "macros": [
  "fakeram7_64x256",
  "fakeram7_64x28",
  "fakeregfile_128x64",
  "phe_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top/top.mk",
  "sdc": [
   "constraints/phe_top.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
