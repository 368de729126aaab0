source flow/libraries.tcl
source flow/hold_repair.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

# LIBRARIES AT SS AND FF
read_lefs
read_corner_libraries

# DESIGN AND MODES
read_db $results/cts.odb
set ::clock_tree_built 1
foreach mode $::env(MODES) {
  read_sdc -mode $mode constraints/$mode.sdc
}
define_scenes
set_wires
set_cell_rules

# GLOBAL ROUTE
# Without -allow_congestion the route stops the flow on any overflow.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_report_file $reports/route_congestion.rpt
report_wire_length -global_route -summary > $reports/route_global_wires.txt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
write_scene_slack $reports/route_global_slack_before.txt
global_route -start_incremental
free_test_ports $::env(MODES)
repair_design -slew_margin $::env(SLEW_MARGIN)
foreach mode $::env(MODES) {
  read_sdc -mode $mode constraints/$mode.sdc
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
write_scene_slack $reports/route_global_slack.txt
write_db $results/route_global.odb

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed $::env(ROUTE_SEED) -verbose 1
source $::env(POST_ROUTE_TCL)
set violations [detailed_route_num_drvs]
set drc [open $reports/route_drc_count.txt w]
puts $drc "router violations $violations"
close $drc
write_db $results/routed.odb

# The ECO stage takes the filled layout and writes the final one.
set final filled
source flow/finish.tcl
