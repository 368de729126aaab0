name,figure,value
dtfe,bench_dma_latency_cycles,5
dtfe,bench_dma_segments_per_cycle,4
dtfe,bench_indexed_cycles_per_run,1.02
dtfe,bench_lanes,2
dtfe,bench_vector_commit_cycles,3018
dtfe,bench_vector_runs,1
dtfe,cell_area_um2,15033.5
dtfe,core_area_um2,43543.1
dtfe,die_area_um2,45416.8
dtfe,excepted_endpoints,242
dtfe,exceptions,16
dtfe,hold_slack_ns,0.009601
dtfe,max_delays_ns,0.847
dtfe,period_ns,0.847
dtfe,power_mw,126.847
dtfe,setup_slack_ns,0.00258
dtfe,synth_cells,80723
dtfe,timed_endpoints,82888
dtfe,vector_cycles_per_lane_block,1.006
dtfe,wire_length_um,1.00945e+06
dtfe_final,bench_dma_latency_cycles,5
dtfe_final,bench_dma_segments_per_cycle,4
dtfe_final,bench_indexed_cycles_per_run,1.02
dtfe_final,bench_lanes,2
dtfe_final,bench_vector_commit_cycles,3018
dtfe_final,bench_vector_runs,1
dtfe_final,cell_area_um2,16216.4
dtfe_final,core_area_um2,43543.1
dtfe_final,die_area_um2,45416.8
dtfe_final,excepted_endpoints,242
dtfe_final,exceptions,16
dtfe_final,hold_slack_ns,0.008337
dtfe_final,max_delays_ns,0.847
dtfe_final,period_ns,0.847
dtfe_final,power_mw,128.374
dtfe_final,setup_slack_ns,0.016776
dtfe_final,synth_cells,89015
dtfe_final,timed_endpoints,87606
dtfe_final,vector_cycles_per_lane_block,1.006
dtfe_final,wire_length_um,1.03928e+06
