source flow/libraries.tcl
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
# The tree builder would put the macros on a tree of their own, clocked well before the registers. Their clock
# pins leave the net for the build and are hung on the register tree afterwards.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set clock_net [$iterm getNet]
  if {[llength [$clock_net getBTerms]] != 1} {
    error "cts: [$inst getName] is not clocked straight from a clock port"
  }
  lappend sram_pins [list $iterm [[lindex [$clock_net getBTerms] 0] getName]]
  $iterm disconnect
}

# CLOCK TREE
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) {*}$::env(CTS_TOOL_ARGS)
report_cts -out_file $reports/cts_tree.txt

# SRAMS ON THE REGISTER TREE
# A leaf is a tree cell whose net drives register clock pins and which reaches the clock port through tree
# cells alone, so it is not behind a clock gate that the SRAM does not share.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc reached_port {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![tree_cell [$driver getInst]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![tree_cell [$driver getInst]]} continue
  set clocks_registers 0
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && ![string match ICG* [[[$load getInst] getMaster] getName]]} {
      set clocks_registers 1
      break
    }
  }
  set port [reached_port $net]
  if {$clocks_registers && $port ne ""} {
    lappend leaves [list $net {*}[pin_centre $driver] [[$driver getInst] getName] $port]
  }
}

# Each SRAM gets a buffer of its own by its clock pin, fed from the net that feeds the nearest leaf, so that
# it sits at the depth of the registers beside it.
set dbu [$block getDbUnitsPerMicron]
set hung [open $reports/cts_sram_clocks.txt w]
foreach entry $sram_pins {
  lassign $entry iterm clock_port
  set macro [$iterm getInst]
  lassign [pin_centre $iterm] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y name port
    if {$port ne $clock_port} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of $clock_port for [$macro getName]"
  }
  lassign $best net leaf_x leaf_y name
  set leaf_buffer [[$block findInst $name] getMaster]
  set feed [[[$block findInst $name] findITerm A] getNet]
  $iterm connect $feed
  set box [$macro getBBox]
  set side [expr {$x - [$box xMin] < [$box xMax] - $x ? -1 : 1}]
  set edge [expr {$side < 0 ? [$box xMin] : [$box xMax]}]
  set location [list [expr {($edge + $side * $::env(MACRO_HALO) * $dbu) / double($dbu)}] [expr {$y / double($dbu)}]]
  insert_buffer -buffer_cell [$leaf_buffer getName] -load_pins [get_pins [$macro getName]/clk] -location $location \
    -buffer_name sram_clkbuf -net_name sram_clknet
  puts $hung [format "%-36s %-5s %-24s %-22s %6.1f um" [$macro getName] $clock_port $name [$leaf_buffer getName] [expr {$best_distance / double($dbu)}]]
}
close $hung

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
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
free_hold_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_cell_rules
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
