# FILL
# Every row is filled, so that the wells and implants run unbroken between the cells.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $results/$final.odb

# DEF AND NETLIST
# Both are written before extraction, which drops the router's patches.
write_def $results/$final.def
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $results/$final.v

# ROUTING CHECKS
# The checks run again after the fill, since the fill cells carry rails of their own.
source $::env(ROUTE_CHECKS_TCL)
report_wire_length -detailed_route -summary > $reports/${final}_wires.txt

# EXTRACTED TIMING
# M8 and M9 carry only supply straps, and the platform leaves them without resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$final.spef
read_spef $results/$final.spef
write_scene_slack $reports/${final}_slack.txt
set skew [open $reports/${final}_skew.txt w]
close $skew
foreach scene [sta::scenes] {
  report_clock_skew -scenes [$scene name] -digits 1 >> $reports/${final}_skew.txt
  report_clock_latency -scenes [$scene name] -digits 1 >> $reports/${final}_skew.txt
}
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/${final}_timing.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/${final}_timing.txt
report_check_types -violators > $reports/${final}_limits.txt
report_design_area > $reports/${final}_area.txt
report_cell_usage >> $reports/${final}_area.txt
