# laypnr's counts on the filled layout: the router's markers and the faults that metal alone shows (opens,
# dead ends, rings).
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/${final}_drc.rpt
set checks [open $::env(REPORTS_DIR)/${final}_checks.txt w]
puts $checks "router violations after fill [detailed_route_num_drvs]"
puts $checks "wiring faults [check_wiring]"
close $checks
