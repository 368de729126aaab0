source flow/libraries.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

# DESIGN AT ONE CORNER
# Sign-off holds clock pins to their slew at TT and every other pin at its library's limit at SS, and a
# session with one corner loaded gives that corner's slews alone.
set corner [expr {[info exists ::env(ECO_MEASURE)] ? $::env(ECO_DATA_CORNER) : $::env(ECO_CORNER)}]
read_lefs
foreach file [corner_liberty $corner] {
  read_liberty $file
}
read_db $results/filled.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $results/filled.spef

# LATE PINS
# Clock pins by default; with ECO_MEASURE set, the scan enable pins, whose nets come from the scan enable's
# own buffer tree.
if {[info exists ::env(ECO_MEASURE)]} {
  set listing_name eco_scan_pins.txt
  set limit $::env(ECO_DATA_SLEW)
  set pins [get_pins -hierarchical */SE]
  set kind "scan enable pins"
} else {
  set listing_name eco_clock_pins.txt
  set limit $::env(ECO_CLOCK_SLEW)
  set pins [get_pins -hierarchical */CLK]
  set kind "clock pins"
}
set late [open $reports/$listing_name w]
puts $late "pin\tnet\tslew_ps"
set count 0
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew > $limit} {
    puts $late [format "%s\t%s\t%.1f" [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]] $slew]
    incr count
  }
}
close $late
puts "eco: $count $kind over $limit ps at $corner"

# SLOW TREE STAGES
# With ECO_TREE_SLEW set as well, the clock tree buffers whose output slew passes it at this corner.
if {[info exists ::env(ECO_MEASURE)] && [info exists ::env(ECO_TREE_SLEW)]} {
  set slow [open $reports/eco_tree_cells.txt w]
  puts $slow "cell\tmaster\tslew_ps"
  set count 0
  foreach cell [get_cells clkbuf_*] {
    set slew [get_property [get_pins -of_objects $cell -filter "direction == output"] slew_max]
    if {$slew > $::env(ECO_TREE_SLEW)} {
      puts $slow [format "%s\t%s\t%.1f" [get_full_name $cell] [get_property $cell ref_name] $slew]
      incr count
    }
  }
  close $slow
  puts "eco: $count clock tree buffers over $::env(ECO_TREE_SLEW) ps at $corner"
}
