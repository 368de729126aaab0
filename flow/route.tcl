source flow/libraries.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

# LIBRARIES AT SS AND FF
read_lefs
foreach corner {SS FF} {
  set corner_libs($corner) {}
  foreach vt $::env(ASAP7_USE_VT) {
    foreach group {INVBUF SIMPLE AO OA} {
      set release [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend corner_libs($corner) $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib.gz
    }
    lappend corner_libs($corner) $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $macros {
    lappend corner_libs($corner) $lib_dir/$macro.lib
  }
}
foreach file [concat $corner_libs(SS) [lrange $corner_libs(FF) 0 end-[llength $macros]]] {
  read_liberty $file
}

# DESIGN AND MODES
read_db $results/cts.odb
set ::clock_tree_built 1
foreach mode $::env(MODES) {
  read_sdc -mode $mode constraints/$mode.sdc
}
foreach mode $::env(MODES) {
  foreach corner {SS FF} {
    define_scene ${mode}_[string tolower $corner] -mode $mode -liberty $corner_libs($corner)
  }
}
set_wires
set_cell_rules

# SLACK BY SCENE
proc write_scene_slack {file} {
  set out [open $file w]
  foreach scene [sta::scenes] {
    set name [$scene name]
    foreach side {max min} {
      set worst ""
      foreach end [find_timing_paths -scenes $name -path_delay $side -group_path_count 1] {
        set value [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $value < $worst} {
          set worst $value
        }
      }
      set total 0.0
      set failing 0
      foreach end [find_timing_paths -scenes $name -path_delay $side -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [sta::time_sta_ui [$end slack]]}]
        incr failing
      }
      puts $out [format "%-10s %s worst %7.1f total %9.1f failing %d" $name $side $worst $total $failing]
    }
  }
  close $out
}

# GLOBAL ROUTE
# Without -allow_congestion the route stops the flow on any overflow.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_report_file $reports/route_congestion.rpt
report_wire_length -global_route -summary > $reports/route_global_wires.txt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
write_scene_slack $reports/route_global_slack_before.txt
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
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

source flow/finish.tcl
