source flow/libraries.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports
set_thread_count $::env(NUM_CORES)

# DESIGN
read_lefs
read_libraries
read_verilog $results/synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
set_cell_rules

# MEASURED AREA
# Cell area counts each flop at the size of its scan twin, since the swap follows the floorplan.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set growth [expr {([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $growth}]
  }
}

# OUTLINE
set site_width 0.054
set row_height 0.27
set margin $::env(CORE_MARGIN)
set aspect $::env(OUTLINE_ASPECT)
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
if {abs(round($core_width / $site_width) * $site_width - $core_width) > 1e-6
    || abs(round($core_height / $row_height) * $row_height - $core_height) > 1e-6} {
  error "floorplan: the core is off the site grid"
}
if {abs(($core_width + 2.0 * $margin) / ($core_height + 2.0 * $margin) / $aspect - 1.0) > 0.005} {
  error "floorplan: the die is not $aspect:1"
}
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {$core_y1 + $margin}]
initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site $::env(PLACE_SITE)
source $platform/openRoad/make_tracks.tcl
set_wires

set outline [open $reports/outline.txt w]
puts $outline [format "cell area (synthesis)      %10.1f um2" $cell_area]
puts $outline [format "scan flop growth           %10.1f um2" $scan_growth]
puts $outline [format "macro area                 %10.1f um2" $macro_area]
puts $outline [format "core                       %8.3f x %.3f um = %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $outline [format "die                        %8.3f x %.3f um (%.3f:1)" $die_x1 $die_y1 [expr {$die_x1 / $die_y1}]]
puts $outline [format "die area                   %10.1f um2" [expr {$die_x1 * $die_y1}]]
puts $outline [format "utilization at synthesis  %10.1f %%" [expr {100.0 * ($cell_area + $scan_growth) / ($core_width * $core_height - $macro_area)}]]
close $outline

# MACROS, ROWS AND TAPS
source flow/macros.tcl
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
source flow/taps.tcl

# PINS
source flow/pins.tcl

# POWER GRID
source flow/pdn.tcl

# LEDGERS
source flow/ledger.tcl
write_region_ledger $reports/floorplan_regions.txt
write_track_ledger $reports/floorplan_tracks.txt

write_db $results/floorplan.odb
write_def $results/floorplan.def
