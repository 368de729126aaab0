{
 "top": "dtfe",
 "files": [
  "build/dtfe_final/src/rtl/dtfe_pkg.sv",
  "build/dtfe_final/src/rtl/dtfe.sv",
  "build/dtfe_final/src/rtl/dtfe_apb.sv",
  "build/dtfe_final/src/rtl/dtfe_clock_gate.sv",
  "build/dtfe_final/src/rtl/dtfe_coalescer.sv",
  "build/dtfe_final/src/rtl/dtfe_coalescer_run.sv",
  "build/dtfe_final/src/rtl/dtfe_coalescer_sequencer.sv",
  "build/dtfe_final/src/rtl/dtfe_coalescer_split.sv",
  "build/dtfe_final/src/rtl/dtfe_dma_port.sv",
  "build/dtfe_final/src/rtl/dtfe_dma_port_fifo.sv",
  "build/dtfe_final/src/rtl/dtfe_dma_port_request.sv",
  "build/dtfe_final/src/rtl/dtfe_dma_port_segment.sv",
  "build/dtfe_final/src/rtl/dtfe_ingest.sv",
  "build/dtfe_final/src/rtl/dtfe_iov.sv",
  "build/dtfe_final/src/rtl/dtfe_iov_allocator.sv",
  "build/dtfe_final/src/rtl/dtfe_iov_directory.sv",
  "build/dtfe_final/src/rtl/dtfe_iov_handles.sv",
  "build/dtfe_final/src/rtl/dtfe_iov_invalidator.sv",
  "build/dtfe_final/src/rtl/dtfe_iov_registers.sv",
  "build/dtfe_final/src/rtl/dtfe_iov_span_level.sv",
  "build/dtfe_final/src/rtl/dtfe_iov_writer.sv",
  "build/dtfe_final/src/rtl/dtfe_lane.sv",
  "build/dtfe_final/src/rtl/dtfe_lane_control.sv",
  "build/dtfe_final/src/rtl/dtfe_lane_multiplier.sv",
  "build/dtfe_final/src/rtl/dtfe_lane_sparse_register.sv",
  "build/dtfe_final/src/rtl/dtfe_node_buffer.sv",
  "build/dtfe_final/src/rtl/dtfe_reset_sync.sv",
  "build/dtfe_final/src/rtl/dtfe_sram_256x128.sv",
  "build/dtfe_final/src/rtl/dtfe_sram_256x32.sv",
  "build/dtfe_final/src/rtl/dtfe_sram_256x64.sv",
  "build/dtfe_final/src/rtl/dtfe_sync.sv",
  "build/dtfe_final/src/rtl/dtfe_walker.sv",
  "build/dtfe_final/src/rtl/dtfe_walker_multiplier.sv",
  "build/dtfe_final/src/rtl/dtfe_walker_queue.sv",
  "build/dtfe_final/src/rtl/dtfe_walker_stack.sv",
  "build/dtfe_final/src/rtl/dtfe_walker_subarray.sv",
  "build/dtfe_final/src/rtl/dtfe_xbar.sv",
  "build/dtfe_final/src/rtl/dtfe_xbar_bank.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.847,
   "target_ns": 0.847
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "dtfe_tb",
  "files": [
   "build/dtfe_final/src/tb/sram/fakeram7_256x32.sv",
   "build/dtfe_final/src/tb/sram/fakeram_256x128.sv",
   "build/dtfe_final/src/tb/sram/fakeram_256x64.sv",
   "build/dtfe_final/src/tb/dtfe_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/dtfe_final/src/tb/vectors"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
   "+test=review",
   "+test=errors",
   "+test=cases2",
   "+test=timing",
   "+test=stress +seed=3",
   "+test=fragment +seed=4",
   "+test=subarray",
   "+test=subarray_traffic +seed=6"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/dtfe_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_256x32",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
