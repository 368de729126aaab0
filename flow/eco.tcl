source flow/libraries.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

# DESIGN AND MODES
read_lefs
read_corner_libraries
read_db $results/filled.odb
set ::clock_tree_built 1
foreach mode $::env(MODES) {
  read_sdc -mode $mode constraints/$mode.sdc
}
define_scenes
set_wires
set_cell_rules
read_spef $results/filled.spef

# LATE CLOCK PINS
# The tree builder aims at its slew on estimated wires. A leaf whose far sinks hang on a long wire can pass
# the clock pins' limit once extracted, so those sinks get a buffer of their own, placed at their centre
# and fed from the same net. The pins come from a session at the corner that sign-off holds them at.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set late [dict create]
set listings [list $reports/eco_clock_pins.txt eco_clk]

# LATE SCAN ENABLE PINS
# Where a revision sets ECO_DATA_SLEW, the scan enable's leaves whose far pins pass it at SS are split in
# the same way, from a session at that corner. Their drivers are often inverters, so the new buffer is of
# the size that the revision names.
if {[info exists ::env(ECO_DATA_SLEW)]} {
  lappend listings $reports/eco_scan_pins.txt eco_scan
}
set prefix [dict create]
foreach {name kind} $listings {
  set listing [open $name]
  gets $listing
  while {[gets $listing line] >= 0} {
    lassign [split $line "\t"] pin net
    dict lappend late $net [get_pins $pin]
    dict set prefix $net $kind
  }
  close $listing
}

# PORT BUFFERS
# Timing repair can take an input port's buffer out and leave the port driving logic (desc_data[6] and
# dma0_req_valid in the base of run H12), which sign-off's electrical check refuses. Such a port gets a
# buffer again, of the cell that placement gave the other ports, at the centre of its loads. Ports that the
# functional mode holds by case analysis have none, as placement leaves them.
set port_buffer BUFx2_ASAP7_75t_R
set held {}
set constraints [open constraints/func.sdc]
foreach line [split [read $constraints] \n] {
  if {[regexp {^set_case_analysis +\S+ +\[get_ports +([^]]+)\]} $line -> name]} {
    lappend held [string trim $name]
  }
}
close $constraints
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {$name in $held} continue
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  set bare 0
  foreach load $loads {
    if {![regexp {^(BUF|HB)} [get_property [get_property $load instance] ref_name]]} {
      set bare 1
    }
  }
  if {$bare} {
    set net [get_full_name [get_nets -of_objects $port]]
    dict set late $net $loads
    dict set prefix $net eco_port
  }
}

# PIN GROUPS
# One new buffer for pins spread along the bank row left 22 clock pins of one leaf, 78 um apart, at
# 164 ps of slew in sign-off (release run RL3), so the pins of a net are taken in groups by place, each
# within a reach of its first pin, and each group gets a buffer of its own.
proc pin_groups {pins reach} {
  set placed {}
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}] $pin]
  }
  set groups {}
  set rest [lsort -real -index 0 $placed]
  while {[llength $rest]} {
    lassign [lindex $rest 0] x0 y0
    set group {}
    set left {}
    foreach entry $rest {
      lassign $entry x y pin
      if {abs($x - $x0) + abs($y - $y0) <= $reach} {
        lappend group $pin
      } else {
        lappend left $entry
      }
    }
    lappend groups $group
    set rest $left
  }
  if {[llength $groups] == 1} {
    return [list $pins]
  }
  return $groups
}

# SLOW TREE STAGES
# Where a revision sets ECO_TREE_SLEW, a tree buffer whose output passes it at SS drives a long wire, which
# delays every register below it. It becomes the largest tree buffer.
set slow {}
if {[info exists ::env(ECO_TREE_SLEW)]} {
  set listing [open $reports/eco_tree_cells.txt]
  gets $listing
  while {[gets $listing line] >= 0} {
    lappend slow [lindex [split $line "\t"] 0]
  }
  close $listing
}

# THRESHOLD FLAVORS OF THE PORT REGISTERS' LEAVES
# Where a revision sets ECO_VT_OFFSET, ahead of the repair below (flow/vt_swap.tcl).
source flow/vt_swap.tcl
vt_offset_swaps $reports/filled_port_clocks_func_ss.txt

set repair [info exists ::env(ECO_SETUP_MARGIN)]
if {[dict size $late] || [llength $slow] || $repair} {
  remove_fillers
}

if {[dict size $late] || [llength $slow]} {
  global_route -start_incremental

  # Only the new buffers may move in legalization.
  set kept {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }

  set count 0
  set groups {}
  dict for {net pins} $late {
    foreach group [pin_groups $pins [expr {[dict get $prefix $net] eq "eco_port" ? 1e9 : 30.0}]] {
      lappend groups $net $group
    }
  }
  foreach {net pins} $groups {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set location [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
    set kind [dict get $prefix $net]
    set driver [[sta::sta_to_db_net [get_nets $net]] getFirstOutput]
    if {$kind eq "eco_port"} {
      set cell $port_buffer
    } else {
      set cell [[[$driver getInst] getMaster] getName]
    }
    if {$kind eq "eco_scan"} {
      set cell $::env(ECO_SCAN_BUFFER)
    }
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name ${kind}buf -net_name ${kind}net
    set wire [[sta::sta_to_db_net [get_nets $net]] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }

    # Where a revision sets ECO_CLOCK_FEED_UP, a clock pin's new buffer takes the leaf buffer's input, so that
    # its registers keep the depth of the leaf and do not come a stage late.
    if {$kind eq "eco_clk" && [info exists ::env(ECO_CLOCK_FEED_UP)] && [string match BUF* $cell]} {
      set leaf [$driver getInst]
      set feed [[$leaf findITerm A] getNet]
      set input [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
      set input [$input findITerm A]
      $input disconnect
      $input connect $feed
      if {[$feed getWire] ne "NULL"} {
        odb::dbWire_destroy [$feed getWire]
      }
    }
    incr count
  }

  foreach name $slow {
    set inst [$block findInst $name]
    $inst setPlacementStatus PLACED
    replace_cell $name $::env(ECO_TREE_BUFFER)
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }

  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed $::env(ROUTE_SEED) -verbose 1
  set drc [open $reports/eco_drc_count.txt w]
  puts $drc "nets split $count"
  if {[llength $slow]} {
    puts $drc "tree buffers resized [llength $slow]"
  }
  puts $drc "router violations [detailed_route_num_drvs]"
  close $drc
}

# LATE PATHS
# Where a revision sets ECO_SETUP_MARGIN, its worst paths are repaired on the routed wires, since its
# sign-off reads them below the router's own extraction.
if {$repair} {
  source $::env(ECO_TIMING_TCL)
}

# THRESHOLD FLAVORS, AFTER THE REPAIR
# Where a revision sets ECO_VT_HOLD or ECO_VT_SETUP, the last picoseconds come from flavor swaps, which
# change neither placement nor wiring.
vt_slack_swaps
vt_done

set final final
source flow/finish.tcl
