{
 "top": "dtfe",
 "files": [
  "rtl/dtfe_pkg.sv",
  "rtl/dtfe.sv",
  "rtl/dtfe_apb.sv",
  "rtl/dtfe_clock_gate.sv",
  "rtl/dtfe_coalescer.sv",
  "rtl/dtfe_coalescer_run.sv",
  "rtl/dtfe_coalescer_sequencer.sv",
  "rtl/dtfe_coalescer_split.sv",
  "rtl/dtfe_dma_port.sv",
  "rtl/dtfe_dma_port_fifo.sv",
  "rtl/dtfe_dma_port_request.sv",
  "rtl/dtfe_dma_port_segment.sv",
  "rtl/dtfe_ingest.sv",
  "rtl/dtfe_iov.sv",
  "rtl/dtfe_iov_allocator.sv",
  "rtl/dtfe_iov_directory.sv",
  "rtl/dtfe_iov_handles.sv",
  "rtl/dtfe_iov_invalidator.sv",
  "rtl/dtfe_iov_registers.sv",
  "rtl/dtfe_iov_span_level.sv",
  "rtl/dtfe_iov_writer.sv",
  "rtl/dtfe_lane.sv",
  "rtl/dtfe_lane_control.sv",
  "rtl/dtfe_lane_multiplier.sv",
  "rtl/dtfe_lane_sparse_register.sv",
  "rtl/dtfe_node_buffer.sv",
  "rtl/dtfe_reset_sync.sv",
  "rtl/dtfe_sram_256x128.sv",
  "rtl/dtfe_sram_256x32.sv",
  "rtl/dtfe_sram_256x64.sv",
  "rtl/dtfe_sync.sv",
  "rtl/dtfe_walker.sv",
  "rtl/dtfe_walker_multiplier.sv",
  "rtl/dtfe_walker_queue.sv",
  "rtl/dtfe_walker_stack.sv",
  "rtl/dtfe_xbar.sv",
  "rtl/dtfe_xbar_bank.sv"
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
   "tb/sram/fakeram7_256x32.sv",
   "tb/sram/fakeram_256x128.sv",
   "tb/sram/fakeram_256x64.sv",
   "tb/dtfe_tb.sv"
  ],
  "inc": [],
  "data": [
   "tb/vectors"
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
   "+test=fragment +seed=4"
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
