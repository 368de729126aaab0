name,figure,value
dtfe,bench_dma_latency_cycles,5
dtfe,bench_dma_segments_per_cycle,4
dtfe,bench_indexed_cycles_per_run,1.02
dtfe,bench_lanes,2
dtfe,bench_vector_commit_cycles,3018
dtfe,bench_vector_runs,1
dtfe,cell_area_um2,15985.3
dtfe,core_area_um2,43543.1
dtfe,die_area_um2,45416.8
dtfe,excepted_endpoints,242
dtfe,exceptions,16
dtfe,hold_slack_ns,0.009841
dtfe,max_delays_ns,0.847
dtfe,period_ns,0.847
dtfe,power_mw,127.106
dtfe,setup_slack_ns,0.005041
dtfe,synth_cells,82029
dtfe,timed_endpoints,84710
dtfe,vector_cycles_per_lane_block,1.006
dtfe,wire_length_um,1.02156e+06
