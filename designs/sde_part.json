{
 "top": "sde_part",
 "files": [
  "rtl/sde_pkg.sv",
  "rtl/sde_clock_gate.sv",
  "rtl/sde_sram_256x128.sv",
  "rtl/sde_lane.sv",
  "rtl/sde_part_window.sv",
  "rtl/sde_part_ctrl.sv",
  "rtl/sde_part_buffer.sv",
  "rtl/sde_part.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.909,
   "target_ns": 0.909
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "sde_tb",
  "files": [
   "rtl/sde_pkg.sv",
   "rtl/sde.sv",
   "rtl/sde_async_fifo.sv",
   "rtl/sde_clock_mux.sv",
   "rtl/sde_cmd_pipe.sv",
   "rtl/sde_decimator.sv",
   "rtl/sde_done.sv",
   "rtl/sde_frame_ctrl.sv",
   "rtl/sde_input.sv",
   "rtl/sde_output.sv",
   "rtl/sde_regfile.sv",
   "rtl/sde_regs.sv",
   "rtl/sde_reset_sync.sv",
   "rtl/sde_seq.sv",
   "rtl/sde_sram_64x28.sv",
   "rtl/sde_sync.sv",
   "rtl/sde_xbar.sv",
   "tb/sde_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=kernels +seed=1 +lock_clocks",
   "+test=commit +seed=1 +lock_clocks",
   "+test=stream_reset +seed=1 +lock_clocks",
   "+test=resets +seed=1 +lock_clocks",
   "+test=frame_resets +seed=1 +lock_clocks",
   "+test=crossings +seed=1",
   "+test=frame_crossings +seed=11",
   "+test=done_reset +seed=1 +first_offset=0 +last_offset=5",
   "+test=done_reset +seed=2 +first_offset=6 +last_offset=10",
   "+test=done_reset +seed=3 +first_offset=11 +last_offset=15",
   "+test=done_reset +seed=4 +first_offset=16 +last_offset=20 +busy_frame"
  ],
  "instance": "dut.u_part0",
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/sde_model.py",
 "macros": [
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "flow/sdc/sde_part.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_iteration_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}