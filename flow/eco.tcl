source flow/libraries.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

# DESIGN AND MODES
read_lefs
read_corner_libraries
read_db $results/filled.odb
set ::clock_tree_built 1
foreach mode $::env(MODES) {
  read_sdc -mode $mode constraints/$mode.sdc
}
define_scenes
set_wires
set_cell_rules
read_spef $results/filled.spef

# LATE CLOCK PINS
# The tree builder aims at its slew on estimated wires. A leaf whose far sinks hang on a long wire can pass
# the clock pins' limit once extracted, so those sinks get a buffer of their own, placed at their centre
# and fed from the same net. The pins come from a session at the corner that sign-off holds them at.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set late [dict create]
set listing [open $reports/eco_clock_pins.txt]
gets $listing
while {[gets $listing line] >= 0} {
  lassign [split $line "\t"] pin net
  dict lappend late $net [get_pins $pin]
}
close $listing

if {[dict size $late]} {
  remove_fillers
  global_route -start_incremental

  # Only the new buffers may move in legalization.
  set kept {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }

  set count 0
  dict for {net pins} $late {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set location [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
    set driver [[sta::sta_to_db_net [get_nets $net]] getFirstOutput]
    set cell [[[$driver getInst] getMaster] getName]
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name eco_clkbuf -net_name eco_clknet
    set wire [[sta::sta_to_db_net [get_nets $net]] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }

  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed $::env(ROUTE_SEED) -verbose 1
  set drc [open $reports/eco_drc_count.txt w]
  puts $drc "clock nets split $count"
  puts $drc "router violations [detailed_route_num_drvs]"
  close $drc
}

set final final
source flow/finish.tcl
