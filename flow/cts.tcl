source flow/libraries.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

# LIBRARIES AT SS AND FF
# Each mode is timed at both corners. The macros have one view, which serves both.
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
read_db $results/placed.odb
foreach mode $::env(MODES) {
  read_sdc -mode $mode constraints/$mode.sdc
}
foreach mode $::env(MODES) {
  foreach corner {SS FF} {
    define_scene ${mode}_[string tolower $corner] -mode $mode -liberty $corner_libs($corner)
  }
}
set_wires
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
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

# SRAM CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked well before the registers. Their clock
# pins leave the net for the build and are hung on the register tree afterwards.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend sram_pins $iterm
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

proc reaches_port {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![tree_cell [$driver getInst]]} {
      return 0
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
  if {$clocks_registers && [reaches_port $net]} {
    lappend leaves [list $net {*}[pin_centre $driver] [[$driver getInst] getName]]
  }
}

# Each SRAM gets a buffer of its own by its clock pin, fed from the net that feeds the nearest leaf, so that
# it sits at the depth of the registers beside it.
set dbu [$block getDbUnitsPerMicron]
set hung [open $reports/cts_sram_clocks.txt w]
foreach iterm $sram_pins {
  set macro [$iterm getInst]
  lassign [pin_centre $iterm] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y name
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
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
  puts $hung [format "%-36s %-24s %-22s %6.1f um" [$macro getName] $name [$leaf_buffer getName] [expr {$best_distance / double($dbu)}]]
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
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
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
