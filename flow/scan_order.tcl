# SCAN ORDER ON THE CLOCK TREE
# The chains are stitched by location after global placement, before the tree exists, so that neighbours in
# a chain often hang on different leaves and clock gates. A hop between two leaves carries the derates of the
# tree below their common point, and hold repair padded it (run H1: 78% of the hops between registers of
# different gates took a hold cell, and none of the hops within one leaf). Once the tree is built, each chain
# is ordered again: by clock gate, then by leaf, then by placement within the leaf. The chains keep their
# ports, their clocks and lengths within one flop of each other; the listing is written again.
source flow/clock_tree.tcl

set order_block [ord::get_db_block]
set order_dbu [$order_block getDbUnitsPerMicron]

proc order_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The entry of a list of {x y ...} nearest to a point, the first one on a tie.
proc order_nearest {entries x y} {
  set best -1
  set best_distance 0
  set index 0
  foreach entry $entries {
    set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# GROUPS
# Gate, then leaf, for each clock port: {x y name inst} for every scan flop.
set order_groups [dict create clk [dict create] pclk [dict create]]
foreach inst [$order_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [clock_tree_path [[$inst findITerm CLK] getNet]] leaf gate depth port
  if {$port ni {clk pclk}} {
    error "scan order: [$inst getName] is clocked from '$port'"
  }
  dict update order_groups $port groups {
    dict lappend groups [list $gate $leaf] [list {*}[order_centre $inst] [$inst getName] $inst]
  }
}

# ORDER
# From the core's south-west corner, the nearest leaf is taken next, among the leaves of the current gate
# while it has any; the flops of a leaf are taken nearest first.
proc order_port {groups} {
  set leaves {}
  dict for {key flops} $groups {
    set x 0
    set y 0
    foreach flop $flops {
      set x [expr {$x + [lindex $flop 0]}]
      set y [expr {$y + [lindex $flop 1]}]
    }
    set count [llength $flops]
    lappend leaves [list [expr {$x / $count}] [expr {$y / $count}] [lindex $key 0] $flops]
  }
  set order {}
  set x 0
  set y 0
  set gate ""
  while {[llength $leaves]} {
    set same [lsearch -all -index 2 -exact $leaves $gate]
    if {[llength $same]} {
      set pick [lindex $same [order_nearest [lmap index $same {lindex $leaves $index}] $x $y]]
    } else {
      set pick [order_nearest $leaves $x $y]
    }
    lassign [lindex $leaves $pick] - - gate flops
    set leaves [lreplace $leaves $pick $pick]
    while {[llength $flops]} {
      set next [order_nearest $flops $x $y]
      lassign [lindex $flops $next] x y - inst
      lappend order $inst
      set flops [lreplace $flops $next $next]
    }
  }
  return $order
}

set order_chains {}
set order_clk [order_port [dict get $order_groups clk]]
set order_count [llength $order_clk]
for {set chain 0} {$chain < 8} {incr chain} {
  set first [expr {$chain * $order_count / 8}]
  set last [expr {($chain + 1) * $order_count / 8 - 1}]
  lappend order_chains [list $chain clk [lrange $order_clk $first $last]]
}
lappend order_chains [list 8 pclk [order_port [dict get $order_groups pclk]]]

# STITCH
# Each SI leaves its old net and takes the QN net of the flop before it, or the scan_in gate's output. A
# buffer that then drives nothing is removed, with any buffer before it that drove only that one.
proc order_unload {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::order_removed
    set net $input
  }
}

proc order_plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

set order_removed 0
set order_old {}
set listing [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $listing "chain\tposition\tclock\tflop"
set summary [open $::env(REPORTS_DIR)/scan_order.txt w]
foreach entry $order_chains {
  lassign $entry chain clock members
  set in_gate [$order_block findInst scan_in_gate$chain]
  set out_gate [$order_block findInst scan_out_gate$chain]
  set previous [[$in_gate findITerm Y] getNet]
  set position 0
  set leaf_changes 0
  set gate_changes 0
  set last_leaf ""
  set last_gate ""
  foreach inst $members {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend order_old [[$si getNet] getName]
    }
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $listing "$chain\t[incr position]\t$clock\t[order_plain_name $inst]"
    lassign [clock_tree_path [[$inst findITerm CLK] getNet]] leaf gate
    if {$last_leaf ne "" && $leaf ne $last_leaf} {
      incr leaf_changes
    }
    if {$last_gate ne "" && $gate ne $last_gate} {
      incr gate_changes
    }
    set last_leaf $leaf
    set last_gate $gate
  }
  set end [$out_gate findITerm A]
  lappend order_old [[$end getNet] getName]
  $end disconnect
  $end connect $previous

  # The test-mode gates move beside the chain's new ends; detailed placement makes them legal.
  foreach {gate near} [list $in_gate [lindex $members 0] $out_gate [lindex $members end]] {
    set box [$near getBBox]
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus PLACED
  }
  puts $summary [format "chain %d  %-4s %6d flops  %4d leaf changes  %3d gate changes  %s .. %s" $chain $clock \
    [llength $members] $leaf_changes $gate_changes [order_plain_name [lindex $members 0]] \
    [order_plain_name [lindex $members end]]]
}
close $listing
foreach name [lsort -unique $order_old] {
  set net [$order_block findNet $name]
  if {$net ne "NULL"} {
    order_unload $net
  }
}
puts $summary "buffers removed from the old chains: $order_removed"
close $summary
puts "scan order: [llength $order_clk] flops on clk in 8 chains, $order_removed old chain buffers removed"
