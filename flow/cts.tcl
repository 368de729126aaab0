source flow/libraries.tcl
source flow/hold_repair.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

# LIBRARIES AT SS AND FF
read_lefs
read_corner_libraries

# DESIGN AND MODES
read_db $results/placed.odb
foreach mode $::env(MODES) {
  read_sdc -mode $mode constraints/$mode.sdc
}
define_scenes
set_wires
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_cell_rules

# SRAM CLOCK PINS
# Off the clock net while the tree is built (flow/sram_clocks.tcl).
source flow/sram_clocks.tcl
set sram_pins [detach_sram_clocks]

# CLOCK GATES
# Where CTS_CLOCK_GATE_CELL is set, the clock gates whose instance names match CTS_CLOCK_GATES (a glob, every
# gate if unset) become that cell before the tree is built. Synthesis maps every gate to ICGx1, whose slow
# edge makes the registers behind it late.
if {[info exists ::env(CTS_CLOCK_GATE_CELL)] && $::env(CTS_CLOCK_GATE_CELL) ne ""} {
  set gate_master [[ord::get_db] findMaster $::env(CTS_CLOCK_GATE_CELL)]
  set gate_pattern [expr {[info exists ::env(CTS_CLOCK_GATES)] ? $::env(CTS_CLOCK_GATES) : "*"}]
  set gates 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match $gate_pattern [$inst getName]]} {
      $inst swapMaster $gate_master
      incr gates
    }
  }
  puts "clock gates: $gates now $::env(CTS_CLOCK_GATE_CELL)"
}

# CLOCK TREE
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) {*}$::env(CTS_TOOL_ARGS)
report_cts -out_file $reports/cts_tree.txt

# SRAMS ON THE REGISTER TREE
hang_sram_clocks $sram_pins $reports/cts_sram_clocks.txt

# CONSTRAINTS AGAINST THE TREE
# Port budgets count from the mean clock arrival at the registers, which exists only once the tree is built.
set ::clock_tree_built 1
foreach mode $::env(MODES) {
  read_sdc -mode $mode constraints/$mode.sdc
}

# REPAIR AT BOTH CORNERS
estimate_parasitics -placement
source $::env(POST_CTS_TCL)
if {[info exists ::env(PORT_CLOCK_LATE)]} {
  source flow/port_clocks.tcl
}
source flow/scan_order.tcl
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_connect
check_placement
write_db $results/cts.odb
write_def $results/cts.def

# REPORTS
estimate_parasitics -placement
set skew [open $reports/cts_skew.txt w]
close $skew
foreach scene [sta::scenes] {
  report_clock_skew -scenes [$scene name] -digits 1 >> $reports/cts_skew.txt
  report_clock_latency -scenes [$scene name] -digits 1 >> $reports/cts_skew.txt
}
write_scene_slack $reports/cts_slack.txt
report_design_area > $reports/cts_area.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/cts_timing.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/cts_timing.txt
