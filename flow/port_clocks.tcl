# PORT REGISTER CLOCKS
# The port budgets count from the mean clock arrival of all registers. A leaf whose port registers come
# later than that mean by more than PORT_CLOCK_LATE at SS is fed from the input of the buffer above it,
# which takes that stage out of its path. A leaf below a clock gate stays under the gate.
set scene func_ss
set block [ord::get_db_block]
set report [open $reports/cts_port_clocks.txt w]

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc rise_arrival {scene pin} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late] && [string is double -strict $early]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc port_register_pins {scene} {
  set pins [dict create]
  foreach end [find_timing_paths -scenes $scene -from [all_inputs -no_clocks] -path_delay max \
    -group_path_count 100000000 -endpoint_path_count 4] {
    if {[$end is_path_delay] || ![$end is_check]} continue
    dict set pins [get_full_name [get_property $end endpoint_clock_pin]] 1
  }
  set outputs {}
  foreach end [find_timing_paths -scenes $scene -to [all_outputs] -path_delay max -group_path_count 100000000 \
    -endpoint_path_count 1] {
    if {[$end is_output_delay]} {
      lappend outputs [get_property $end endpoint]
    }
  }
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
      dict set pins [get_full_name $pin] 1
    }
  }
  return [dict keys $pins]
}

proc clock_arrivals {scene} {
  set arrivals [dict create]
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
    set arrival [rise_arrival $scene $pin]
    if {$arrival ne ""} {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }
  return $arrivals
}

proc odb_iterm {pin} {
  set split [string last / $pin]
  set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$split - 1}]]]
  return [$inst findITerm [string range $pin [expr {$split + 1}] end]]
}

proc plain_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# LATE LEAVES
estimate_parasitics -placement
set port_pins [lmap pin [port_register_pins $scene] {
  expr {[string match */CLK $pin] ? $pin : [continue]}
}]
set arrivals [clock_arrivals $scene]
set clock_mean [mean_of [dict values $arrivals]]
set leaves [dict create]
foreach pin $port_pins {
  if {![dict exists $arrivals $pin]} continue
  set net [[odb_iterm $pin] getNet]
  dict lappend leaves [$net getName] [expr {[dict get $arrivals $pin] - $clock_mean}]
}
puts $report [format "clk mean arrival %.1f ps at SS, %d port registers on %d leaves, limit %+.1f ps" \
  $clock_mean [llength $port_pins] [dict size $leaves] $::env(PORT_CLOCK_LATE)]

# ONE STAGE HIGHER
set moved 0
dict for {name offsets} $leaves {
  set offset [mean_of $offsets]
  if {$offset <= $::env(PORT_CLOCK_LATE)} continue
  set leaf [[$block findNet $name] getFirstOutput]
  set leaf_cell [$leaf getInst]
  set feed [[$leaf_cell findITerm A] getNet]
  set parent [$feed getFirstOutput]
  if {![plain_buffer $leaf_cell] || $parent eq "NULL" || ![plain_buffer [$parent getInst]]} {
    puts $report [format "%-64s %+6.1f ps  kept, no plain buffer above" $name $offset]
    continue
  }
  set parent_cell [$parent getInst]
  set upper [[$parent_cell findITerm A] getNet]
  set input [$leaf_cell findITerm A]
  $input disconnect
  $input connect $upper
  puts $report [format "%-64s %+6.1f ps  fed past %s" $name $offset [$parent_cell getName]]
  if {[llength [$feed getITerms]] == 1} {
    [$parent_cell findITerm A] disconnect
    [$parent_cell findITerm Y] disconnect
    odb::dbInst_destroy $parent_cell
    odb::dbNet_destroy $feed
  }
  incr moved
}

# RESULT
estimate_parasitics -placement
set arrivals [clock_arrivals $scene]
set clock_mean [mean_of [dict values $arrivals]]
set offsets [lmap pin $port_pins {
  expr {[dict exists $arrivals $pin] ? [dict get $arrivals $pin] - $clock_mean : [continue]}
}]
puts $report [format "%d leaves fed one stage higher; port registers now %+.1f to %+.1f ps from the mean %.1f ps" \
  $moved [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $clock_mean]
close $report
