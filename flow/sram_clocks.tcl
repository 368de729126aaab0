# SRAM clock pins around the clock tree build, for the clock-tree stage and its trials.

# SRAM CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked well before the registers. Their clock
# pins leave the net for the build and are hung on the register tree afterwards.
proc detach_sram_clocks {} {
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
  return $sram_pins
}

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

# Each SRAM gets a buffer of its own by its clock pin, fed from the net that feeds the nearest leaf, so that
# it sits at the depth of the registers beside it. The choices are listed in the file named.
proc hang_sram_clocks {sram_pins listing} {
  set block [ord::get_db_block]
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

  set dbu [$block getDbUnitsPerMicron]
  set hung [open $listing w]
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
    puts $hung [format "%-36s %-5s %-24s %-22s %6.1f um" [$macro getName] $clock_port $name [$leaf_buffer getName] \
      [expr {$best_distance / double($dbu)}]]
  }
  close $hung
}
