# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their own delays carry twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]

# MODE
# Scan shift holds the synchronized resets released, opens the clock gates and keeps the macros disabled.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]    ;# every flop takes its scan input and every clock gate passes the clock

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT DELAYS
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set apb_arrival [at_mean_arrival pclk]

# Descriptor stream
set desc_inputs [get_ports {desc_valid desc_data[*] desc_last}]
set desc_outputs [get_ports {desc_ready desc_done_valid desc_done_handle[*] desc_done_status[*]}]
set_input_delay {*}$core_arrival -max 4000 $desc_inputs
set_input_delay {*}$core_arrival -min 0 $desc_inputs
set_output_delay {*}$core_arrival -max 4000 $desc_outputs
set_output_delay {*}$core_arrival -min 0 $desc_outputs

# DMA ports
set dma_inputs [get_ports {dma*_req_valid dma*_req_handle[*] dma*_req_run[*] dma*_seg_ready}]
set dma_outputs [get_ports {dma*_req_ready dma*_seg_valid dma*_seg_data[*] dma*_seg_last dma*_seg_error}]
set_input_delay {*}$core_arrival -max 4000 $dma_inputs
set_input_delay {*}$core_arrival -min 0 $dma_inputs
set_output_delay {*}$core_arrival -max 4000 $dma_outputs
set_output_delay {*}$core_arrival -min 0 $dma_outputs

# APB
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_arrival -max 4000 $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs
set_output_delay {*}$apb_arrival -max 4000 $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs

# Scan and test ports (chain 8 runs on pclk)
set test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_arrival -max 4000 $test_inputs
set_input_delay {*}$core_arrival -min 0 $test_inputs
set_output_delay {*}$core_arrival -max 4000 $test_outputs
set_output_delay {*}$core_arrival -min 0 $test_outputs
set_input_delay {*}$apb_arrival -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_arrival -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_arrival -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_arrival -min 0 [get_ports {scan_out[8]}]

# ASYNCHRONOUS INPUTS
# Both resets assert asynchronously at their synchronizers and release through them. The bound of one core
# period keeps the assertion inside a cycle of either clock, and hold has no meaning on an asynchronous pin.
set_max_delay 847 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]    ;# asynchronous assertion, no hold relation

# CLOCK CROSSINGS
# Every path between clk and pclk goes through a four-phase handshake whose command and data registers load only
# once the request has passed a two-flop synchronizer, and the core reset state reaches the APB slave through one
# too. The bound of one core period keeps the bits of a word within a cycle of each other, and hold does not apply.
set_max_delay 847 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]    ;# asynchronous clocks, no hold relation
set_max_delay 847 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]    ;# the same handshakes, APB to core
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]    ;# asynchronous clocks, no hold relation
