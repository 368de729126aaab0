set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 8
set band [expr {round(10.0 * $dbu)}]

# Clock port behind a net
proc clock_port {net} {
  global clock_of
  set start $net
  if {[info exists clock_of($start)]} {
    return $clock_of($start)
  }
  set port ""
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set clock_of($start) $port
  return $port
}

# SERPENTINE ORDER
# Bands of 10 um, taken west to east and east to west in turn.
set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk pclk}} {
    error "scan stitch: [$inst getName] is clocked from '$port'"
  }
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $band}]
  set along [expr {$row % 2 ? -[$box xMin] : [$box xMin]}]
  dict lappend flops $port [list $row $along [$inst getName] $inst]
}
foreach port {clk pclk} {
  dict set flops $port [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 [dict get $flops $port]]]] {lindex $entry 3}]
}

# CHAINS
# Eight on clk (scan_in[0..7] to scan_out[0..7]) share the serpentine in runs that differ by one flop at
# most, and one on pclk takes the APB flops. QN feeds the next SI, so a chain inverts at every flop.
set chains {}
set order [dict get $flops clk]
set count [llength $order]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [list $chain clk [lrange $order $first $last]]
}
lappend chains [list $core_chains pclk [dict get $flops pclk]]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc tie_off_if_unread {net} {
  if {$net eq "NULL"} return
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0 && $driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# TEST-MODE GATES
# Each scan_in and scan_out passes an AND gate with test_mode, so in the functional mode the chains' ends
# are no port registers and every scan_out stays low, as in the RTL.
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set test_mode_net [[$block findBTerm test_mode] getNet]

proc test_mode_gate {name input near} {
  global block and_master test_mode_net
  set gate [odb::dbInst_create $block $and_master $name]
  set output [odb::dbNet_create $block ${name}_y]
  [$gate findITerm A] connect $input
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm Y] connect $output
  set box [$near getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
  return $output
}

set listing [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $listing "chain\tposition\tclock\tflop"
set summary [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach entry $chains {
  lassign $entry chain clock members
  set previous [test_mode_gate scan_in_gate$chain [[$block findBTerm "scan_in\[$chain\]"] getNet] [lindex $members 0]]
  set position 0
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $listing "$chain\t[incr position]\t$clock\t[plain_name $inst]"
  }
  set previous [test_mode_gate scan_out_gate$chain $previous [lindex $members end]]

  # The RTL drives each scan_out through a buffer from a tie cell; the buffer now takes the chain's end.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $previous
    tie_off_if_unread $old
  } else {
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
    if {$driver ne ""} {
      odb::dbInst_destroy $driver
    }
  }
  puts $summary [format "chain %d  %-4s %6d flops  %s .. %s" $chain $clock [llength $members] \
    [plain_name [lindex $members 0]] [plain_name [lindex $members end]]]
}
close $listing

# FLOPS OUTSIDE THE CHAINS
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    puts $summary [format "outside  %-26s %s" $master [plain_name $inst]]
  }
}
close $summary
