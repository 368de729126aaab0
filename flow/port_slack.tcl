source flow/routed_session.tcl
set corner [string toupper $::env(VIEW)]
set_thread_count $::env(NUM_CORES)

# The standalone constraints are read with nothing of the sign-off command in reach.
set standalone [expr {$::env(PORT_SLACK_SDC) eq "standalone"}]
if {$standalone} {
  foreach place [concat [lmap name [array names ::env] {set ::env($name)}] $::auto_path] {
    if {[string match */opt/signoff* $place]} {
      error "the session reaches /opt/signoff through $place"
    }
  }
}

# ROUTED DESIGN AT ONE CORNER
read_routed $corner $::env(VIEW_SDC)
if {$standalone && [llength [info commands *mean*arrival*]]} {
  error "the port-budget helper is loaded"
}

# WORST SLACK AT EVERY PORT
# Each port is timed with common path pessimism removal on and off. A reference register earns credit on the
# clock path that it shares with the launching register, and a plain number earns none.
set clock_ports [clock_port_names]
set slacks [dict create]
foreach crpr {1 0} {
  set sta_crpr_enabled $crpr
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
    foreach side {max min} {
      foreach end [find_timing_paths -$direction $port -path_delay $side -group_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {abs($slack) < 1e20} {
          dict lappend slacks [list $name $side] [format %.3f $slack]
        }
      }
    }
  }
}

set out [open $::env(PORT_SLACK_OUT) w]
puts $out "port\tside\tslack_crpr_ps\tslack_ps"
dict for {key values} $slacks {
  puts $out [join [concat $key $values] \t]
}
close $out
