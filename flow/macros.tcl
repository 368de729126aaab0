set halo $::env(MACRO_HALO)
set back_gap $::env(MACRO_BACK_GAP)

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# The macros' pins lie on their west edge on a 0.048 um grid, so a macro goes on that grid in y and stays
# in R0 or MY, which keep it there.
proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# FIND MACROS
set run_bank {}
set start_bank {}
set node_buffer {}
set directory {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      regexp {run_bank(\d+)} $name -> bank
      dict set run_bank $bank $inst
    }
    fakeram7_256x32 {
      if {[regexp {start_bank(\d+)} $name -> bank]} {
        dict set start_bank $bank $inst
      } elseif {[string match *directory* $name]} {
        set directory $inst
      }
    }
    fakeram_256x64 {
      regexp {bank_([ab])_(low|high)} $name -> half word
      dict set node_buffer $half$word $inst
    }
  }
}
if {[dict size $run_bank] != 8 || [dict size $start_bank] != 8 || [dict size $node_buffer] != 4 || $directory eq ""} {
  error "macros: found [dict size $run_bank] run banks, [dict size $start_bank] run-start banks,\
    [dict size $node_buffer] node buffer macros and directory '$directory'"
}

# BANK ROW
# Four bank pairs, each two run macros facing a shared channel. After the first and third pair come two
# run-start stacks facing a channel of their own.
set row_plan {}
foreach pair {0 1 2 3} {
  set west [expr {2 * $pair}]
  set east [expr {2 * $pair + 1}]
  lappend row_plan [list macro [dict get $run_bank $west] MY]
  lappend row_plan [list channel bank_pair$pair 2.0]
  lappend row_plan [list macro [dict get $run_bank $east] R0]
  if {$pair == 0 || $pair == 2} {
    set first [expr {2 * $pair}]
    lappend row_plan [list gap $back_gap]
    lappend row_plan [list stack [list [dict get $start_bank $first] [dict get $start_bank [expr {$first + 1}]]] MY]
    lappend row_plan [list channel start_stacks$pair 1.0]
    lappend row_plan [list stack [list [dict get $start_bank [expr {$first + 2}]] [dict get $start_bank [expr {$first + 3}]]] R0]
  }
  if {$pair < 3} {
    lappend row_plan [list gap $back_gap]
  }
}

# Channels share the rest of the row in proportion to the read-register bits that they hold (two run
# words against four run-start words).
set port_block_x0 [snap_down [expr {$core_x1 - $::env(PORT_BLOCK_WIDTH)}] $site_width]
set fixed [expr {$halo}]
set weights 0.0
foreach slot $row_plan {
  lassign $slot kind what extra
  switch $kind {
    macro { set fixed [expr {$fixed + [lindex [size_of $what] 0]}] }
    stack { set fixed [expr {$fixed + [lindex [size_of [lindex $what 0]] 0]}] }
    gap { set fixed [expr {$fixed + $what}] }
    channel { set weights [expr {$weights + $extra}] }
  }
}
set channel_room [expr {$port_block_x0 - $core_x0 - $fixed}]
if {$channel_room < 6 * (2 * $halo + 2.0)} {
  error "macros: the bank row leaves $channel_room um for six channels"
}

set x $core_x0
set channels {}
foreach slot $row_plan {
  lassign $slot kind what extra
  switch $kind {
    macro {
      set x [snap $x $site_width]
      put_macro $what $x $core_y0 $extra
      set x [expr {$x + [lindex [size_of $what] 0]}]
    }
    stack {
      set x [snap $x $site_width]
      set y $core_y0
      foreach inst $what {
        put_macro $inst $x $y $extra
        set y [expr {$y + [lindex [size_of $inst] 1] + $::env(MACRO_STACK_GAP)}]
      }
      set x [expr {$x + [lindex [size_of [lindex $what 0]] 0]}]
    }
    gap {
      set x [expr {$x + $what}]
    }
    channel {
      set width [expr {$channel_room * $extra / $weights}]
      lappend channels [list $what $x [expr {$x + $width}]]
      set x [expr {$x + $width}]
    }
  }
}
set row_top $core_y0
foreach inst [concat [dict values $run_bank] [dict values $start_bank]] {
  set row_top [expr {max($row_top, [[$inst getBBox] yMax] / double($dbu))}]
}

# NORTH EDGE
set north_y [snap_down [expr {$core_y1 - [lindex [size_of [dict get $node_buffer alow]] 1]}] 0.048]
set x [snap [expr {$core_x0 + $::env(NODE_BUFFER_WEST)}] $site_width]
foreach {west east} {alow ahigh blow bhigh} {
  put_macro [dict get $node_buffer $west] $x $north_y MY
  set x [expr {$x + [lindex [size_of [dict get $node_buffer $west]] 0] + $::env(NODE_BUFFER_CHANNEL)}]
  set x [snap $x $site_width]
  put_macro [dict get $node_buffer $east] $x $north_y R0
  set x [expr {$x + [lindex [size_of [dict get $node_buffer $east]] 0] + $back_gap}]
}
set directory_x [snap_down [expr {$port_block_x0 - $halo - [lindex [size_of $directory] 0]}] $site_width]
put_macro $directory $directory_x $north_y MY

set plan [open $reports/macro_plan.txt w]
puts $plan [format "port block        x %8.3f .. %8.3f" $port_block_x0 $core_x1]
puts $plan [format "bank row          y %8.3f .. %8.3f" $core_y0 $row_top]
foreach channel $channels {
  lassign $channel name from to
  puts $plan [format "channel %-14s x %8.3f .. %8.3f (%.2f um, %.2f um of rows)" $name $from $to [expr {$to - $from}] [expr {$to - $from - 2 * $halo}]]
}
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend placed [list [$inst getName] $inst]
  }
}
foreach entry [lsort -index 0 $placed] {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  puts $plan [format "%-36s %-16s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $plan
