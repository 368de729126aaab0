# THRESHOLD FLAVOR SWAPS, ECO STAGE
# The last picoseconds of hold and setup on the routed layout, with no change of placement or wiring: a cell
# is exchanged for its twin of another threshold flavor, which has the same footprint, pins and pin shapes.
# Sourced by flow/eco.tcl with the design loaded at every scene, on the extraction of the last repair.
#
# Hold (ECO_VT_HOLD, ps): a scan hop between two flops on one leaf shares its whole clock path, so hold
# repair, aiming at its own margin, leaves it at what the launching flop's clock-to-output gives. Where such a
# path lies under the target at the fast corner, its launching flop takes the next slower flavor: from SLVT to
# LVT, its clock-to-output grows by about 4 ps at FF and 11 ps at SS. An input port's buffer is swapped alike;
# on layouts H6 and H8 the buffers of the input paths under 11 ps were RVT, the slowest, already.
#
# Setup (ECO_VT_SETUP, ps): on the worst path at the slow corner, cells of a slower flavor, and the clock
# buffer that only its launching end passes, take the fastest flavor, one at a time. An endpoint whose path
# gains from no swap is set aside and the next worst taken, so that one path that no flavor mends does not
# leave the others under the target. Where a revision sets ECO_VT_SETUP_INPUTS, paths from input ports aim at
# that instead, since the port budgets count from the registers' mean clock arrival, which sign-off may read
# later than the router's extraction does.
#
# A swap stays only where, after it, neither the worst setup nor the worst hold slack of any scene is lower
# than before it, and the path it was made for is better. A setup swap must also leave the hold paths
# through its cell at the hold target or at what they had, and a hold swap of a flop the setup paths into
# its data pin at the setup target or at what they had, since the worst slack of the design does not see
# a path that still has some.
#
# Where a revision sets ECO_VT_SKEW_ROOM (ps), a path from an input port that no swap on it mends may still
# take a later capture clock: the leaf buffer of its register takes the next slower flavor, if every port
# register on that leaf came at least that far inside the offset bound on the filled layout.
#
# Port registers (ECO_VT_OFFSET, ps): the port budgets count from the registers' mean clock arrival, so a
# leaf whose port registers come later than that after the mean, on the filled layout at SS in the functional
# mode, takes the fastest flavor, and one whose registers come that much before it a slower one. These swaps
# move clock edges, so they come before the repair on routed wires, which mends the paths that they cost; the
# two others come after it.
#
# Every swap is listed in eco_vt_swaps.txt. flow/eco.tcl sources this file once the design is loaded, and
# calls vt_offset_swaps, vt_slack_swaps and vt_done.

# The twin of another flavor: the same cell name with that flavor's suffix, where the library has one.
proc vt_twin {master flavor} {
  if {![regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$flavor" twin]} {
    return ""
  }
  if {$twin eq $master || [[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

proc vt_flavor {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor]} {
    return $flavor
  }
  return ""
}

# Worst slack of one side over the scenes of the given corner, in ps.
proc vt_worst {side scenes} {
  set worst ""
  foreach scene $scenes {
    foreach end [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1] {
      set value [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $value < $worst} {
        set worst $value
      }
    }
  }
  if {$worst eq ""} {
    error "vt_swap: no $side path in scenes $scenes"
  }
  return $worst
}

# The worst path to one endpoint pin, over the scenes given.
proc vt_end_slack {pin side scenes} {
  set worst ""
  foreach scene $scenes {
    foreach end [find_timing_paths -scenes $scene -to $pin -path_delay $side -group_path_count 1] {
      set value [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $value < $worst} {
        set worst $value
      }
    }
  }
  return $worst
}

# The highest setup target that a revision sets, for the setup guard of hold swaps.
proc vt_setup_target {} {
  set target 0
  foreach name {ECO_VT_SETUP ECO_VT_SETUP_INPUTS} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      set target [expr {max($target, $::env($name))}]
    }
  }
  return $target
}

proc vt_scenes {corner} {
  set names {}
  foreach scene [sta::scenes] {
    if {[string match *_[string tolower $corner] [$scene name]]} {
      lappend names [$scene name]
    }
  }
  return $names
}

# Worst hold slack at FF of the paths through a cell's outputs, in ps; empty where none.
proc vt_hold_through {inst} {
  global vt_fast
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [sta::db_to_sta_pin $iterm]
    }
  }
  if {![llength $pins]} {
    return ""
  }
  set worst ""
  foreach scene $vt_fast {
    foreach end [find_timing_paths -scenes $scene -through $pins -path_delay min -group_path_count 1] {
      set value [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $value < $worst} {
        set worst $value
      }
    }
  }
  return $worst
}

# One swap, kept or taken back. Returns 1 where kept. A swap for setup must also leave every hold path
# through the cell at the hold target or at what it had: sign-off reads some scan hops below the flow's
# worst, so the worst hold slack alone does not protect them.
proc vt_try {inst twin pin side why} {
  global vt_log vt_slow vt_fast
  set before_setup [vt_worst max $vt_slow]
  set before_hold [vt_worst min $vt_fast]
  set scenes [expr {$side eq "min" ? $vt_fast : $vt_slow}]
  set before_path [vt_end_slack $pin $side $scenes]
  set before_through [vt_hold_through $inst]
  set data_pin ""
  if {$side eq "min" && [$inst findITerm D] ne "NULL"} {
    set data_pin "[$inst getName]/D"
    set before_data [vt_end_slack $data_pin max $vt_slow]
  }
  set master [[$inst getMaster] getName]
  replace_cell [$inst getName] $twin
  set after_setup [vt_worst max $vt_slow]
  set after_hold [vt_worst min $vt_fast]
  set after_path [vt_end_slack $pin $side $scenes]
  set after_through [vt_hold_through $inst]
  set kept [expr {$after_setup >= $before_setup - 1e-3 && $after_hold >= $before_hold - 1e-3
    && $after_path > $before_path + 1e-3}]
  if {$kept && $side eq "max" && $after_through ne "" && [info exists ::env(ECO_VT_HOLD)]
    && $::env(ECO_VT_HOLD) ne "" && $after_through < min($before_through, $::env(ECO_VT_HOLD)) - 1e-3} {
    set kept 0
  }
  if {$kept && $data_pin ne "" && $before_data ne ""} {
    set after_data [vt_end_slack $data_pin max $vt_slow]
    if {$after_data < min($before_data, [vt_setup_target]) - 1e-3} {
      set kept 0
    }
  }
  if {!$kept} {
    replace_cell [$inst getName] $master
  }
  puts $vt_log [format "%s\t%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f" \
    [expr {$kept ? "kept" : "undone"}] $why [$inst getName] $master $twin \
    $before_path $after_path $before_setup $after_setup $before_hold $after_hold]
  flush $vt_log
  return $kept
}

set vt_slow [vt_scenes SS]
set vt_fast [vt_scenes FF]
set vt_log [open $reports/eco_vt_swaps.txt w]
puts $vt_log "swap\tfor\tcell\tfrom\tto\tpath_before\tpath_after\tsetup_before\tsetup_after\thold_before\thold_after"
set vt_block [ord::get_db_block]
set vt_swapped {}
set vt_leaf_room [dict create]

# PORT REGISTERS
# From the own check's listing of the filled layout: each port register's leaf, the tree cell that drives
# its clock pin, with the mean offset of its port registers past the bound.
proc vt_offset_swaps {listing} {
  global vt_log vt_block vt_swapped vt_leaf_room
  if {![info exists ::env(ECO_VT_OFFSET)] || $::env(ECO_VT_OFFSET) eq ""} {
    return
  }
  set file [open $listing]
  set rows 0
  set table 0
  set leaves [dict create]
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+) port register} $line -> clock]} {
      set table [expr {$clock eq "clk"}]
      continue
    }
    regexp {^clk +worst offset .* bound ([0-9.]+) ps} $line -> offset_bound
    if {[string trim $line] eq ""} {
      set table 0
    }
    if {!$table} continue
    lassign $line pin side delay offset
    if {[llength $line] < 4 || ![string is double -strict $offset]} {
      error "vt_swap: unread line in $listing: $line"
    }
    incr rows
    set inst [$vt_block findInst [file dirname $pin]]
    if {$inst eq "NULL" || [$inst findITerm [file tail $pin]] eq "NULL"} {
      error "vt_swap: no clock pin $pin in the layout"
    }
    set driver [[[$inst findITerm [file tail $pin]] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    dict lappend leaves [[$driver getInst] getName] $offset
  }
  close $file
  if {!$rows || ![info exists offset_bound]} {
    error "vt_swap: no port register of clk, or no bound, in $listing"
  }
  dict for {name offsets} $leaves {
    dict set vt_leaf_room $name [expr {$offset_bound - [tcl::mathfunc::max {*}$offsets]}]
  }
  set bound $::env(ECO_VT_OFFSET)
  dict for {name offsets} $leaves {
    set mean [expr {[tcl::mathop::+ {*}$offsets] / double([llength $offsets])}]
    if {abs($mean) <= $bound} continue
    set inst [$vt_block findInst $name]
    set master [[$inst getMaster] getName]
    set flavor [expr {$mean > 0 ? "SL" : [dict get {SL L L R R ""} [vt_flavor $master]]}]
    if {$flavor eq ""} continue
    set twin [vt_twin $master $flavor]
    if {$twin eq ""} continue
    replace_cell $name $twin
    lappend vt_swapped $name
    puts $vt_log [format "kept\toffset\t%s\t%s\t%s\t%+.2f\t\t\t\t\t" $name $master $twin $mean]
    flush $vt_log
  }
}

proc vt_slack_swaps {} {
  global vt_log vt_block vt_swapped vt_slow vt_fast

  # HOLD
  # Each endpoint under the target at FF, worst first: the cell that launches its path, a flop or an input
  # port's buffer, takes the next slower flavor where there is one.
  if {[info exists ::env(ECO_VT_HOLD)] && $::env(ECO_VT_HOLD) ne ""} {
    set tried {}
    set ends {}
    foreach scene $vt_fast {
      foreach end [find_timing_paths -scenes $scene -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $::env(ECO_VT_HOLD)] {
        lappend ends [list [sta::time_sta_ui [$end slack]] [get_full_name [get_property $end endpoint]] \
          [get_property $end startpoint] $end]
      }
    }
    foreach entry [lsort -real -index 0 $ends] {
      lassign $entry slack pin start end
      set inst NULL
      if {[get_property $start is_port]} {
        # From an input port, the first cell of the path: the port's own buffer.
        foreach path_pin [[$end path] pins] {
          if {![get_property $path_pin is_port]} {
            set inst [$vt_block findInst [get_full_name [get_property $path_pin instance]]]
            break
          }
        }
      } elseif {![catch {get_property $start instance} start_inst] && $start_inst ne ""} {
        set inst [$vt_block findInst [get_full_name $start_inst]]
      }
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst getName] in $tried} continue
      lappend tried [$inst getName]
      set master [[$inst getMaster] getName]
      set slower [dict get {SL L L R R ""} [vt_flavor $master]]
      if {$slower eq ""} continue
      set twin [vt_twin $master $slower]
      if {$twin eq ""} continue
      if {[vt_end_slack $pin min $vt_fast] >= $::env(ECO_VT_HOLD)} continue
      if {[vt_try $inst $twin $pin min hold]} {
        lappend vt_swapped [$inst getName]
      }
    }
}

  # SETUP
  # The worst endpoint at SS that is not set aside, over and over, until every endpoint meets the target or
  # is set aside.
  if {[info exists ::env(ECO_VT_SETUP)] && $::env(ECO_VT_SETUP) ne ""} {
    set target $::env(ECO_VT_SETUP)
    set input_target $target
    if {[info exists ::env(ECO_VT_SETUP_INPUTS)] && $::env(ECO_VT_SETUP_INPUTS) ne ""} {
      set input_target $::env(ECO_VT_SETUP_INPUTS)
    }
    set aside {}
    for {set round 0} {$round < 600} {incr round} {
      set worst ""
      foreach scene $vt_slow {
        foreach end [find_timing_paths -scenes $scene -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
          -slack_max [expr {max($target, $input_target)}]] {
          set name [get_full_name [get_property $end endpoint]]
          if {$name in $aside} continue
          set value [sta::time_sta_ui [$end slack]]
          set from_input [get_property [get_property $end startpoint] is_port]
          if {$value >= ($from_input ? $input_target : $target)} continue
          if {$worst eq "" || $value < [lindex $worst 0]} {
            set worst [list $value $name $end]
          }
        }
      }
      if {$worst eq ""} break
      lassign $worst slack pin end
      # Cells of the data path, and the launching end's own clock buffer where it drives that clock pin
      # alone, so that the capturing end does not share it.
      set cells {}
      foreach path_pin [[$end path] pins] {
        set inst_name [get_full_name [get_property $path_pin instance]]
        if {$inst_name ni $cells} {
          lappend cells $inst_name
        }
      }
      set start [get_property $end startpoint]
      if {![catch {get_property $start instance} start_inst] && $start_inst ne ""} {
        set start_db [$vt_block findInst [get_full_name $start_inst]]
        set clock_iterm NULL
        if {$start_db ne "NULL"} {
          set clock_iterm [$start_db findITerm [expr {[[$start_db getMaster] isBlock] ? "clk" : "CLK"}]]
        }
        if {$clock_iterm ne "NULL" && [$clock_iterm getNet] ne "NULL"} {
          set driver [[$clock_iterm getNet] getFirstOutput]
          if {$driver ne "NULL" && [llength [[$clock_iterm getNet] getITerms]] == 2} {
            lappend cells [[$driver getInst] getName]
          }
        }
      }
      set gained 0
      foreach name $cells {
        set inst [$vt_block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst getName] in $vt_swapped} continue
        set master [[$inst getMaster] getName]
        if {[vt_flavor $master] in {"" SL}} continue
        set twin [vt_twin $master SL]
        if {$twin eq ""} continue
        if {[vt_try $inst $twin $pin max setup]} {
          lappend vt_swapped [$inst getName]
          set gained 1
          break
        }
      }
      if {!$gained && [get_property $start is_port]} {
        set gained [vt_skew_swap $pin]
      }
      if {!$gained} {
        lappend aside $pin
      }
    }
  }
}

# The leaf buffer of a register at the end of an input path, one flavor slower, where the leaf has room.
proc vt_skew_swap {pin} {
  global vt_block vt_swapped vt_leaf_room
  if {![info exists ::env(ECO_VT_SKEW_ROOM)] || $::env(ECO_VT_SKEW_ROOM) eq ""} {
    return 0
  }
  set inst [$vt_block findInst [file dirname $pin]]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
    return 0
  }
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set leaf [$driver getInst]
  set name [$leaf getName]
  if {$name in $vt_swapped || ![dict exists $vt_leaf_room $name]
    || [dict get $vt_leaf_room $name] < $::env(ECO_VT_SKEW_ROOM)} {
    return 0
  }
  set master [[$leaf getMaster] getName]
  set slower [dict get {SL L L R R ""} [vt_flavor $master]]
  if {$slower eq ""} {
    return 0
  }
  set twin [vt_twin $master $slower]
  if {$twin eq "" || ![vt_try $leaf $twin $pin max skew]} {
    return 0
  }
  lappend vt_swapped $name
  return 1
}

proc vt_done {} {
  global vt_log
  close $vt_log
}
