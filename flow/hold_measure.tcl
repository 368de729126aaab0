# Hold-repair cells and clock-tree figures of a routed layout, at one mode and corner, as tables for
# flow/hold_report.py. Each session loads one corner, as the routed checks do.
source flow/routed_session.tcl
source flow/clock_tree.tcl
set results $::env(RESULTS_DIR)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set out_dir $::env(MEASURE_DIR)
file mkdir $out_dir
set tag [string tolower ${mode}_$corner]

# The routed database with its extraction, or, where MEASURE_DB names another database, that one on
# estimated wires, or with the extraction that MEASURE_SPEF names.
if {[info exists ::env(MEASURE_DB)]} {
  read_lefs
  foreach file [corner_liberty $corner] {
    read_liberty $file
  }
  read_db $::env(MEASURE_DB)
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  if {[info exists ::env(MEASURE_SPEF)]} {
    read_spef $::env(MEASURE_SPEF)
  } else {
    set_wires
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
    estimate_parasitics -placement
  }
} else {
  read_routed $corner constraints/$mode.sdc
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A cell that hold repair inserted: its name ends in hold and a number, under any hierarchy.
proc hold_cell {inst} {
  return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  return [$wire getLength]
}

# HOLD CELLS BY THE PINS THEY PAD
# Each hold cell's output is followed through further hold cells to the pins it ends at.
proc end_pins {inst} {
  set ends {}
  set net [[output_iterm $inst] getNet]
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set next [$load getInst]
    if {[hold_cell $next]} {
      lappend ends {*}[end_pins $next]
    } else {
      lappend ends [[$load getMTerm] getName]
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend ends port
  }
  return $ends
}

set cells [open $out_dir/hold_cells_$tag.tsv w]
puts $cells "cell\tmaster\tends"
foreach inst [$block getInsts] {
  if {![hold_cell $inst]} continue
  set kinds [lsort -unique [end_pins $inst]]
  puts $cells "[$inst getName]\t[[$inst getMaster] getName]\t[join $kinds ,]"
}
close $cells

# Delay cells whose name says port buffer
set ports [open $out_dir/port_delay_cells_$tag.tsv w]
puts $ports "cell\tmaster\tport\tloads"
foreach inst [$block getInsts] {
  if {![regexp {(^|/)(input|output)[0-9]+$} [$inst getName]] || ![string match HB* [[$inst getMaster] getName]]} continue
  set port ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    foreach bterm [[$iterm getNet] getBTerms] {
      set port [$bterm getName]
    }
  }
  set loads {}
  foreach load [[[output_iterm $inst] getNet] getITerms] {
    if {![$load isOutputSignal]} {
      lappend loads [[$load getInst] getName]
    }
  }
  puts $ports "[$inst getName]\t[[$inst getMaster] getName]\t$port\t[join $loads ,]"
}
close $ports

# CLOCK TREE OF EVERY REGISTER
# Leaf, gate, depth and port as flow/clock_tree.tcl finds them. Arrivals are early and late, at the rising edge.
set registers [open $out_dir/registers_$tag.tsv w]
puts $registers "register\tmaster\tport\tleaf\tgate\tdepth\tearly\tlate\tx\ty"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [string match ICG* [$master getName]]} continue
  if {![regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [$master getName]]} continue
  lassign [clock_tree_path [$clock_pin getNet]] leaf gate depth port
  set pin [get_pins -quiet [$inst getName]/CLK]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  lassign [centre $clock_pin] x y
  puts $registers [join [list [$inst getName] [$master getName] $port $leaf $gate $depth $early $late \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \t]
}
close $registers
set tree [open $out_dir/tree_cells_$tag.tsv w]
puts $tree "cell\tmaster"
foreach name [lsort [array names ::clock_tree_seen]] {
  puts $tree "$name\t$::clock_tree_seen($name)"
}
close $tree

# SCAN HOPS
# Each SI pin is followed back through hold cells to the cell that launches it. The hop's hold cells, its
# routed wire length and the straight distance between the two pins are recorded with its hold slack.
set hops [open $out_dir/scan_hops_$tag.tsv w]
puts $hops "capture\tlaunch\thold_cells\twire_um\tdistance_um\tslack"
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set si [$inst findITerm SI]
  set net [$si getNet]
  set count 0
  set wire [wire_length $net]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    if {![hold_cell $source]} break
    incr count
    set net [[$source findITerm A] getNet]
    set wire [expr {$wire + [wire_length $net]}]
  }
  set launch [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
  set distance 0
  if {$driver ne "NULL"} {
    lassign [centre $si] x1 y1
    lassign [centre $driver] x2 y2
    set distance [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($dbu)}]
  }
  set slack [get_property [get_pins -quiet [$inst getName]/SI] slack_min]
  puts $hops [join [list [$inst getName] $launch $count [expr {$wire / double($dbu)}] $distance $slack] \t]
}
close $hops
puts "measured $tag into $out_dir"
