name,figure,value
dtfe,bench_dma_latency_cycles,5
dtfe,bench_dma_segments_per_cycle,4
dtfe,bench_indexed_cycles_per_run,1.02
dtfe,bench_lanes,2
dtfe,bench_vector_commit_cycles,3018
dtfe,bench_vector_runs,1
dtfe,cell_area_um2,15102
dtfe,core_area_um2,43543.1
dtfe,die_area_um2,45416.8
dtfe,excepted_endpoints,242
dtfe,exceptions,16
dtfe,hold_slack_ns,0.010236
dtfe,max_delays_ns,0.847
dtfe,period_ns,0.847
dtfe,power_mw,126.797
dtfe,setup_slack_ns,0.006517
dtfe,synth_cells,82029
dtfe,timed_endpoints,84710
dtfe,vector_cycles_per_lane_block,1.006
dtfe,wire_length_um,1.01965e+06
dtfe_final,bench_dma_latency_cycles,5
dtfe_final,bench_dma_segments_per_cycle,4
dtfe_final,bench_indexed_cycles_per_run,1.02
dtfe_final,bench_lanes,2
dtfe_final,bench_vector_commit_cycles,3018
dtfe_final,bench_vector_runs,1
dtfe_final,cell_area_um2,16379.6
dtfe_final,core_area_um2,43543.1
dtfe_final,die_area_um2,45416.8
dtfe_final,excepted_endpoints,242
dtfe_final,exceptions,16
dtfe_final,hold_slack_ns,0.009443
dtfe_final,max_delays_ns,0.847
dtfe_final,period_ns,0.847
dtfe_final,power_mw,128.934
dtfe_final,setup_slack_ns,0.008836
dtfe_final,synth_cells,87788
dtfe_final,timed_endpoints,89428
dtfe_final,vector_cycles_per_lane_block,1.006
dtfe_final,wire_length_um,1.05943e+06
