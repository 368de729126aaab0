source flow/libraries.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

# DESIGN AT ONE CORNER
# Sign-off holds clock pins to their slew at TT, and a session with one corner loaded gives that corner's
# slews alone.
read_lefs
foreach file [corner_liberty $::env(ECO_CORNER)] {
  read_liberty $file
}
read_db $results/filled.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $results/filled.spef

# LATE CLOCK PINS
set late [open $reports/eco_clock_pins.txt w]
puts $late "pin\tnet\tslew_ps"
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew > $::env(ECO_CLOCK_SLEW)} {
    puts $late [format "%s\t%s\t%.1f" [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]] $slew]
    incr count
  }
}
close $late
puts "eco: $count clock pins over $::env(ECO_CLOCK_SLEW) ps at $::env(ECO_CORNER)"
