source flow/routed_session.tcl
set results $::env(RESULTS_DIR)
set corner [string toupper $::env(VIEW)]
set_thread_count $::env(NUM_CORES)

# CONSTRAINTS OF THE TIMING MODEL, PORT DELAYS AT ZERO
# An arc of the model is the block's own figure with the port at the clock edge, so every port delay is set to
# zero. Uncertainty is left to the top.
set lines [file_lines $::env(VIEW_SDC)]
set session $results/model_timing_$::env(VIEW).sdc
set file [open $session w]
foreach line $lines {
  if {[regexp {^\s*set_(input|output)_delay} $line]} {
    if {![regsub {^(\s*set_(input|output)_delay\s+-clock\s+\S+\s+-(max|min))\s+-?[0-9.]+\s} $line {\1 0 } line]} {
      error "$::env(VIEW_SDC): port delay not in the form -clock NAME -max|-min VALUE: $line"
    }
  }
  puts $file $line
}
close $file

# ROUTED DESIGN AT ONE CORNER
read_routed $corner $session
set_clock_uncertainty 0 [all_clocks]

set clock_ports [clock_port_names]
set data_inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]

# ARCS BETWEEN TWO OUTPUTS OF A CELL
# The model writer follows no cell arc that starts at an output pin, such as a full adder's carry output into
# its sum output. Each arc is timed with these arcs and without them, and the difference is what the written
# model leaves out.
set between_outputs {}
foreach cell [get_lib_cells */*] {
  foreach arcs [$cell timing_arc_sets] {
    set from [$arcs from]
    if {$from ne "NULL" && [get_property $from direction] eq "output"} {
      lappend between_outputs [list $cell [get_name $from] [get_name [$arcs to]]]
    }
  }
}

# A path that starts or ends at an SRAM macro rests on its typical-only view.
proc on_macro {end} {
  foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
    if {![get_property $pin is_port] && [get_property [get_property $pin instance] is_macro]} {
      return 1
    }
  }
  return 0
}

proc port_arcs {} {
  global data_inputs
  set arcs [dict create]
  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      foreach {side arc} {max setup min hold} {
        foreach end [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 1] {
          if {!([$end is_check] || [$end is_path_delay])} continue
          set slack [sta::time_sta_ui [$end slack]]
          set value [expr {$side eq "max" ? [sta::time_sta_ui [$end target_clk_time]] - $slack : -$slack}]
          dict set arcs [list $name $arc $transition [get_name [$end target_clk]]] \
            [list $value [$end is_path_delay] [on_macro $end]]
        }
      }
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      foreach {side arc} {max late min early} {
        foreach end [find_timing_paths -${transition}_to $port -path_delay $side -group_path_count 1] {
          if {![$end is_output_delay]} continue
          dict set arcs [list $name $arc $transition [get_name [get_property $end startpoint_clock]]] \
            [list [sta::time_sta_ui [$end data_arrival_time]] 0 [on_macro $end]]
        }
      }
    }
  }
  return $arcs
}

# ARCS AT POINTS OF THE TABLES
# Point a is the block alone: sharp edges and the budgets' load of 10 fF. Points b and c have slower edges and
# heavier loads. Points d5 to d320 step the data slew alone, for the arcs whose figure changes with it in ways that the
# written model does not follow. A load here is the top's, to which the model adds the capacitance of its own pin.
set points {a {0 0 10} b {40 40 20} c {80 10 40}}
foreach slew {5 10 20 40 80 160 320} {
  lappend points d$slew [list 0 $slew 10]
}
set out [open $::env(MODEL_TIMING_OUT) w]
puts $out "point\tport\tarc\ttransition\tclock\tvalue_ps\twritten_ps\tbound\tmacro"
foreach {point values} $points {
  lassign $values clock_slew data_slew load
  foreach name {clock_slew data_slew load} {
    puts $out "$point\t-\t$name\t-\t-\t[set $name]\t[set $name]\t0\t0"
  }
  set_input_transition $clock_slew [get_ports $clock_ports]
  set_input_transition $data_slew $data_inputs
  set_load $load [all_outputs]

  set with [port_arcs]
  foreach arc $between_outputs {
    set_disable_timing -from [lindex $arc 1] -to [lindex $arc 2] [lindex $arc 0]
  }
  set without [port_arcs]
  foreach arc $between_outputs {
    unset_disable_timing -from [lindex $arc 1] -to [lindex $arc 2] [lindex $arc 0]
  }

  dict for {key figures} $with {
    lassign $figures value bound macro
    set written [expr {[dict exists $without $key] ? [lindex [dict get $without $key] 0] : $value}]
    puts $out [format "%s\t%s\t%.3f\t%.3f\t%d\t%d" $point [join $key \t] $value $written $bound $macro]
  }
}
close $out
