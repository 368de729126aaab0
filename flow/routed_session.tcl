# The routed database of the results folder at one corner, for the hand-off view sessions. Each session loads
# the cells of its own corner only: with two corners loaded, a model of the fast corner gets the slow
# clock-to-output delays.
source flow/libraries.tcl

proc read_routed {corner sdc} {
  read_lefs
  foreach file [corner_liberty $corner] {
    read_liberty $file
  }
  read_db $::env(RESULTS_DIR)/final.odb
  read_spef $::env(RESULTS_DIR)/final.spef
  set ::clock_tree_built 1
  uplevel #0 [list read_sdc $sdc]
  set_propagated_clock [all_clocks]
}

# The lines of a text file, such as the constraints that a session rewrites.
proc file_lines {path} {
  set file [open $path]
  set lines [split [read -nonewline $file] \n]
  close $file
  return $lines
}

# The ports that carry a clock of the loaded constraints.
proc clock_port_names {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}
