rtl/common/phe_pkg.sv
rtl/slice/phe_entry_pkg.sv
rtl/common/phe_clock_gate.sv
rtl/common/phe_sync.sv
rtl/common/phe_reset_sync.sv
rtl/common/phe_line_ram.sv
rtl/common/phe_tracker_ram.sv
rtl/common/phe_history_rf.sv
rtl/slice/phe_hint_ingress.sv
rtl/slice/phe_launcher.sv
rtl/slice/phe_line_buffer.sv
rtl/slice/phe_match.sv
rtl/slice/phe_slice_return.sv
rtl/slice/phe_tracker.sv
rtl/slice/phe_slice.sv
rtl/top/phe_hash.sv
rtl/top/phe_lane_queue.sv
rtl/top/phe_round_robin.sv
rtl/top/phe_steer.sv
rtl/top/phe_req_arbiter.sv
rtl/top/phe_read_fanout.sv
rtl/top/phe_return_merge.sv
rtl/top/phe_regs.sv
rtl/top/phe_top.sv
sim/macros/fakeram7_64x256.sv
sim/macros/fakeram7_64x28.sv
sim/macros/fakeregfile_128x64.sv
sim/cells/ICGx1_ASAP7_75t_L.sv
tb/phe_tb_pkg.sv
tb/phe_top_tb.sv
