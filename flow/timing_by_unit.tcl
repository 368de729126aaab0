# WORST SETUP SLACK BY UNIT
proc unit_of {pin_name} {
  if {![string match */* $pin_name]} {
    return ports
  }
  set first [lindex [split $pin_name /] 0]
  regsub {\[\d+\].*$} $first "" first
  return $first
}

proc write_timing_by_unit {file} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst {}
  set failing {}
  set path_of {}
  foreach end $ends {
    set pin [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    set unit [unit_of $pin]
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
      dict set worst $unit $slack
      dict set path_of $unit [list [get_full_name [[[$end path] start_path] pin]] $pin]
    }
    if {$slack < 0} {
      dict incr failing $unit
    } else {
      dict incr failing $unit 0
    }
  }
  set out [open $file w]
  puts $out [format "%-16s %10s %9s  %s" unit worst_ps failing "worst path"]
  foreach unit [lsort [dict keys $worst]] {
    lassign [dict get $path_of $unit] from to
    puts $out [format "%-16s %10.1f %9d  %s -> %s" $unit [dict get $worst $unit] [dict get $failing $unit] $from $to]
  }
  close $out
}
