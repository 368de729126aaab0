source flow/libraries.tcl
set views $::env(VIEWS_DIR)
set corner [string toupper $::env(VIEW)]
set view $::env(INTEGRATION_VIEW)
set_thread_count $::env(NUM_CORES)

# TOP WITH THE BLOCK
# The abstract and the timing model stand for the block, or else its routed netlist and parasitics.
read_lefs
foreach file [corner_liberty $corner] {
  read_liberty $file
}
if {$view eq "model"} {
  read_lef $views/$::env(DESIGN_NAME).lef
  read_liberty $views/$::env(DESIGN_NAME)_$::env(VIEW).lib
} else {
  read_verilog $views/$::env(DESIGN_NAME).v
}
read_verilog flow/integration_top.v
if {$view eq "model"} {
  link_design integration_top
} else {
  link_design -hier integration_top
  read_spef -path u_dtfe $views/$::env(DESIGN_NAME).spef
}

# CLOCKS AND DERATES
create_clock -name clock -period 847 [get_ports clock]
create_clock -name apb_clock -period 10000 [get_ports apb_clock]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The model's arcs carry the block's derates already, so its instance is not derated again.
if {$view eq "model"} {
  set_timing_derate -early -cell_delay 1.0 [get_cells u_dtfe]
  set_timing_derate -late -cell_delay 1.0 [get_cells u_dtfe]
} else {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
}

# ONE PATH IN AND ONE OUT
set out [open $::env(INTEGRATION_OUT) w]
puts $out "integration of $views at $corner, block as [expr {$view eq "model" ? "abstract and timing model" : "routed netlist and parasitics"}]"
foreach {name through} [list into [list -from [get_pins u_valid_register/CLK]] out_of [list -to [get_pins u_ready_register/D]]] {
  foreach side {max min} {
    set ends [find_timing_paths {*}$through -path_delay $side]
    if {![llength $ends]} {
      error "no path $name the block"
    }
    set end [lindex $ends 0]
    puts $out [format "%-8s %-5s slack %8.2f ps  from %s to %s" $name [expr {$side eq "max" ? "setup" : "hold"}] \
      [sta::time_sta_ui [$end slack]] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
  }
}
close $out
report_checks -from [get_pins u_valid_register/CLK] -path_delay max -format full_clock_expanded -digits 2
report_checks -to [get_pins u_ready_register/D] -path_delay max -format full_clock_expanded -digits 2
