# ROW STRIP
# From the core's west edge to the east end of the bank row, up to the row's halo. The rest of the core is
# the band with the port block.
proc row_strip {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
  set east [$core xMin]
  set north [$core yMin]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] != [$core yMin]} continue
    set east [expr {max($east, [$box xMax] + $halo)}]
    set north [expr {max($north, [$box yMax] + $halo)}]
  }
  return [list [$core xMin] [$core yMin] $east $north]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# REGION LEDGER
# Free area is row area less taps. Cells count where their centre lies.
proc write_region_ledger {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set scale [expr {double($dbu) * $dbu}]
  set strip [row_strip]
  foreach region {strip band} {
    set free($region) 0.0
    set cells($region) 0.0
    set count($region) 0
    set units($region) {}
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {[$box dx] * double([$box dy])}]
    set region [expr {[inside [$box xMin] [$box yMin] $strip] ? "strip" : "band"}]
    set free($region) [expr {$free($region) + $area}]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set area [expr {[$box dx] * double([$box dy])}]
    set region [expr {[inside [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $strip] ? "strip" : "band"}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set free($region) [expr {$free($region) - $area}]
      continue
    }
    set cells($region) [expr {$cells($region) + $area}]
    incr count($region)
    set unit [lindex [split [$inst getName] /] 0]
    regsub {\\?\[\d+\\?\].*$} $unit "" unit
    if {$unit eq [$inst getName]} {
      set unit "top level"
    }
    dict set units($region) $unit [expr {[dict exists $units($region) $unit] ? [dict get $units($region) $unit] + $area : $area}]
  }
  set out [open $file w]
  puts $out [format "%-26s %12s %12s %8s %8s" region free_um2 cell_um2 cells density]
  foreach region {strip band} label {"row strip" "band and port block"} {
    set density [expr {$free($region) > 0 ? 100.0 * $cells($region) / $free($region) : 0.0}]
    puts $out [format "%-26s %12.1f %12.1f %8d %7.1f%%" $label [expr {$free($region) / $scale}] \
      [expr {$cells($region) / $scale}] $count($region) $density]
  }
  foreach region {strip band} label {"row strip" "band and port block"} {
    if {$count($region) == 0} continue
    puts $out "\ncell area by unit, $label"
    foreach {unit area} [lsort -stride 2 -index 1 -real -decreasing $units($region)] {
      puts $out [format "  %-22s %10.1f" $unit [expr {$area / $scale}]]
    }
  }
  close $out
}

# TRACK LEDGER
# Tracks that cross the row strip from end to end, less those that a macro or a supply wire cuts.
proc write_track_ledger {file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  lassign [row_strip] x0 y0 x1 y1
  set blocked_layers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach obstruction [$master getObstructions] {
      dict set blocked_layers [[$obstruction getTechLayer] getName] 1
    }
  }
  set out [open $file w]
  puts $out [format "%-6s %-11s %8s %8s %8s %8s" layer direction tracks macros supply free]
  foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getType] ne "ROUTING" || ![regexp {^M\d$} $name]} continue
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} continue
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set positions [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set low [expr {$horizontal ? $y0 : $x0}]
    set high [expr {$horizontal ? $y1 : $x1}]
    set rects {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [dict exists $blocked_layers $name]} {
        lappend rects [list macro [$inst getBBox]]
      }
    }
    foreach net [$block getNets] {
      if {![$net isSpecial]} continue
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [[$wire getTechLayer] getName] ne $name} continue
          lappend rects [list supply $wire]
        }
      }
    }
    set tracks 0
    set by_macro 0
    set by_supply 0
    set half [expr {[$layer getWidth] / 2}]
    foreach position $positions {
      if {$position < $low || $position >= $high} continue
      incr tracks
      set cause ""
      foreach entry $rects {
        lassign $entry kind box
        if {$horizontal} {
          set hit [expr {[$box yMin] < $position + $half && [$box yMax] > $position - $half && [$box xMax] > $x0 && [$box xMin] < $x1}]
        } else {
          set hit [expr {[$box xMin] < $position + $half && [$box xMax] > $position - $half && [$box yMax] > $y0 && [$box yMin] < $y1}]
        }
        if {$hit} {
          set cause $kind
          if {$kind eq "macro"} break
        }
      }
      switch $cause {
        macro { incr by_macro }
        supply { incr by_supply }
      }
    }
    set direction [expr {$horizontal ? "east-west" : "north-south"}]
    puts $out [format "%-6s %-11s %8d %8d %8d %8d" $name $direction $tracks $by_macro $by_supply [expr {$tracks - $by_macro - $by_supply}]]
  }
  puts $out "demand on M6 east-west: 4 port read buses of 160 bits, 640 tracks"
  close $out
}

# M6 OVER THE ROW
# Global-route guides on M6 over the row strip, counted at each gcell column.
proc write_row_m6_usage {file} {
  set block [ord::get_db_block]
  lassign [row_strip] x0 y0 x1 y1
  set columns {}
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ne "M6"} continue
      set box [$guide getBox]
      if {[$box yMax] <= $y0 || [$box yMin] >= $y1} continue
      for {set x [$box xMin]} {$x < [$box xMax]} {incr x [$box dx]} {
        if {$x < $x0 || $x >= $x1} continue
        dict incr columns $x
      }
    }
  }
  set peak 0
  set sum 0
  dict for {x count} $columns {
    set peak [expr {max($peak, $count)}]
    incr sum $count
  }
  set mean [expr {[dict size $columns] ? double($sum) / [dict size $columns] : 0.0}]
  set out [open $file w]
  puts $out [format "M6 nets across the row strip: peak %d, mean %.0f over %d gcell columns" $peak $mean [dict size $columns]]
  close $out
}

# THRESHOLD VOLTAGE MIX
proc write_cell_mix {file} {
  set count {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
    dict incr count $vt
    incr total
  }
  set out [open $file w]
  foreach {vt label} {L LVT R RVT SL SLVT} {
    set n [expr {[dict exists $count $vt] ? [dict get $count $vt] : 0}]
    puts $out [format "%-5s %8d %6.1f%%" $label $n [expr {100.0 * $n / $total}]]
  }
  close $out
}
