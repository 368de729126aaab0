source flow/libraries.tcl
source flow/ledger.tcl
source flow/timing_by_unit.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

# DESIGN
read_lefs
read_libraries
read_db $results/floorplan.odb
read_sdc $::env(SDC_FILE)
set_wires
set_cell_rules

# SCAN FLOPS
source flow/scan_swap.tcl
global_connect
write_db $results/place_scan.odb

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED)

# SCAN CHAINS
source flow/scan_stitch.tcl
write_db $results/place_global.odb

# PORT BUFFERS AND REPAIR
estimate_parasitics -placement
buffer_ports
free_test_ports {}
repair_design -slew_margin $::env(SLEW_MARGIN)
read_sdc $::env(SDC_FILE)
repair_timing -setup
write_db $results/place_repair.odb

# DETAILED PLACEMENT
# A second timing repair on the legal places finds most of what the first, on global places, left.
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
write_db $results/placed.odb
write_def $results/placed.def

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/place_timing.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/place_timing.txt
report_worst_slack -max -digits 1 > $reports/place_slack.txt
report_tns -digits 1 >> $reports/place_slack.txt
report_worst_slack -min -digits 1 >> $reports/place_slack.txt
report_design_area >> $reports/place_slack.txt
write_timing_by_unit $reports/place_timing_by_unit.txt
write_region_ledger $reports/place_regions.txt
write_cell_mix $reports/place_cell_mix.txt

# TRIAL GLOBAL ROUTE
# The route is not kept.
global_route -allow_congestion
write_row_m6_usage $reports/place_row_m6.txt

if {[info exists ::env(POST_PLACE_TCL)]} {
  source $::env(POST_PLACE_TCL)
}
