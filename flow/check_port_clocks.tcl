source flow/libraries.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

# ONE CORNER
# Each session loads the cells of one corner only, since views of two corners loaded together get mixed.
read_lefs
foreach vt $::env(ASAP7_USE_VT) {
  foreach group {INVBUF SIMPLE AO OA} {
    set release [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# ROUTED DESIGN
# The final layout, or the one that PORT_CLOCKS_DB names, such as the filled layout that the ECO stage reads;
# the listing of another layout carries its name in front.
set db [expr {[info exists ::env(PORT_CLOCKS_DB)] ? $::env(PORT_CLOCKS_DB) : "final"}]
set listing $reports/[expr {$db eq "final" ? "" : "${db}_"}]port_clocks_${mode}_[string tolower $corner].txt
read_db $results/$db.odb
read_spef $results/$db.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# A driver without parasitics is allowed only where nothing loads it, such as an unused adder carry.
set unannotated 0
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr unannotated
  }
}

# INSERTION DELAY OF EVERY REGISTER
# Each register's delay lies midway between its early and late arrival at the active edge, as the port
# budgets take it. Macros and clock gates are no registers of the tree.
proc insertion_delays {clock} {
  set name [get_name $clock]
  lassign [$clock waveform] rise fall
  set delays {}
  foreach {edge mark start} [list rise {\^} $rise fall v $fall] {
    set start [sta::time_sta_ui $start]
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set cell [get_property $pin instance]
      if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
      with_output_to_variable text {report_arrival -digits 3 $pin}
      set found [regexp "\\($name $mark\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]
      if {$found && [string is double -strict $rise_early]} {
        dict set delays [get_full_name $pin] [expr {($rise_early + $rise_late) / 2.0 - $start}]
      } elseif {$found && [string is double -strict $fall_early]} {
        dict set delays [get_full_name $pin] [expr {($fall_early + $fall_late) / 2.0 - $start}]
      } else {
        lappend ::no_arrival [get_full_name $pin]
      }
    }
  }
  return $delays
}

# REGISTERS ON PORT PATHS
set port_registers {}
set from_inputs [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000000 \
  -endpoint_path_count 4]
foreach end $from_inputs {
  if {[$end is_path_delay] || ![$end is_check]} continue
  dict set port_registers [get_full_name [get_property $end endpoint_clock_pin]] input
}
set outputs {}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
  if {[$end is_output_delay]} {
    lappend outputs [get_property $end endpoint]
  }
}
if {[llength $outputs]} {
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
      set name [get_full_name $pin]
      dict set port_registers $name [expr {[dict exists $port_registers $name] ? "both" : "output"}]
    }
  }
}

# OFFSETS FROM THE MEAN
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set out [open $listing w]
proc say {text} {
  puts $::out $text
  puts $text
}

set failed 0
set no_arrival {}
say "port clocks, mode $mode, corner $corner"
if {$unannotated} {
  say "FAIL  $unannotated loaded drivers have no parasitics"
  incr failed
}
set checked 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set bound [expr {max(0.05 * $period, 30.0)}]    ;# the sign-off bound on ASAP7, 5% of the period or 30 ps
  set delays [insertion_delays $clock]
  if {[llength $no_arrival]} {
    say "FAIL  [llength $no_arrival] registers of $name have no arrival, such as [lindex $no_arrival 0]"
    set no_arrival {}
    incr failed
  }
  if {![dict size $delays]} {
    say "FAIL  $name reaches no register through a tree"
    incr failed
    continue
  }
  set all [dict values $delays]
  set clock_mean [mean $all]
  set clock_min [tcl::mathfunc::min {*}$all]
  set clock_max [tcl::mathfunc::max {*}$all]
  say [format "%-5s %6d registers  insertion min %6.1f  mean %6.1f  max %6.1f ps  skew %5.1f ps" \
    $name [llength $all] $clock_min $clock_mean $clock_max [expr {$clock_max - $clock_min}]]

  set rows {}
  dict for {pin delay} $delays {
    if {[dict exists $port_registers $pin]} {
      lappend rows [list $pin [dict get $port_registers $pin] $delay [expr {$delay - $clock_mean}]]
    }
  }
  if {![llength $rows]} {
    say [format "%-5s no registers on port paths" $name]
    continue
  }
  incr checked [llength $rows]
  set rows [lsort -real -decreasing -index 4 [lmap row $rows {linsert $row end [expr {abs([lindex $row 3])}]}]]
  set port_delays [lmap row $rows {lindex $row 2}]
  set over 0
  foreach row $rows {
    if {[lindex $row 4] > $bound} {
      incr over
    }
  }
  lassign [lindex $rows 0] worst_pin worst_side worst_delay worst_offset
  say [format "%-5s %6d port registers insertion min %6.1f  mean %6.1f  max %6.1f ps" $name [llength $rows] \
    [tcl::mathfunc::min {*}$port_delays] [mean $port_delays] [tcl::mathfunc::max {*}$port_delays]]
  say [format "%-5s worst offset %+6.1f ps at %s (%s), bound %.1f ps, %d over" $name $worst_offset $worst_pin \
    $worst_side $bound $over]
  if {$over} {
    say "FAIL  $name port registers off the mean arrival"
    incr failed
  } else {
    say [format "PASS  %s port registers within %.1f ps of the mean arrival" $name $bound]
  }

  puts $out [format "\n%-70s %-6s %9s %9s" "$name port register" side delay offset]
  foreach row $rows {
    lassign $row pin side delay offset distance
    puts $out [format "%-70s %-6s %9.1f %+9.1f%s" $pin $side $delay $offset [expr {$distance > $bound ? "  over" : ""}]]
  }
  puts $out ""
}
if {!$checked} {
  say "FAIL  no register on a port path was found"
  incr failed
}

# TIMER SKEW
puts $out "\ntimer skew and latency"
close $out
report_clock_skew -digits 1 >> $listing
report_clock_latency -digits 1 >> $listing

exit [expr {$failed ? 1 : 0}]
