# HOLD REPAIR
# The library's delay cells are freed for hold repair alone (free_hold_cells). The port buffers that placement
# put in stay untouched meanwhile: the repair would otherwise resize them into delay cells (run H1: 36 in the
# final revision), and a port's buffer is what the hand-off models quote at the pin. Hold cells still go on
# the buffers' outputs. Port buffers are found by the names that placement gives them, since repair can
# put a cell between a port and its buffer.
proc port_buffers {} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {(^|/)(input|output)[0-9]+$} [$inst getName]]} {
      lappend buffers [$inst getName]
    }
  }
  return $buffers
}

proc repair_hold {margin} {
  set buffers [get_cells [port_buffers]]
  set_dont_touch $buffers
  free_hold_cells
  repair_timing -hold -hold_margin $margin
  set_cell_rules
  unset_dont_touch $buffers
}
