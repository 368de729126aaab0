# M4 and M5 tracks, counted from the die's lower-left corner
set track_pitch 0.048
set track_offset 0.012

proc on_track {value} {
  global track_pitch track_offset
  return [expr {round(($value - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
}

# Even spread on tracks
proc place_along {ports edge from to} {
  global die_x1 die_y1
  set count [llength $ports]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set index 0
  foreach port $ports {
    set along [on_track [expr {$from + $index * $step}]]
    switch $edge {
      west { place_pin -pin_name $port -layer $::env(IO_PLACER_H) -location [list 0 $along] -force_to_die_boundary }
      east { place_pin -pin_name $port -layer $::env(IO_PLACER_H) -location [list $die_x1 $along] -force_to_die_boundary }
      north { place_pin -pin_name $port -layer $::env(IO_PLACER_V) -location [list $along $die_y1] -force_to_die_boundary }
    }
    incr index
  }
}

# Bus bits in order
proc bus {name} {
  set bits {}
  foreach port [get_ports -quiet "${name}\[*\]"] {
    set label [get_name $port]
    regexp {\[(\d+)\]$} $label -> bit
    lappend bits [list $bit $label]
  }
  return [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}

# WEST: DESCRIPTOR STREAM, BESIDE THE LOGIC BAND
set desc_ports [list desc_valid desc_ready desc_last {*}[bus desc_data] desc_done_valid {*}[bus desc_done_handle] {*}[bus desc_done_status]]
place_along $desc_ports west [expr {$row_top + 2.0}] [expr {$core_y1 - 1.0}]

# EAST: DMA PORTS, PORT 0 AT THE SOUTH
set dma_ports {}
foreach port {0 1 2 3} {
  lappend dma_ports dma${port}_req_valid dma${port}_req_ready {*}[bus dma${port}_req_handle] {*}[bus dma${port}_req_run]
  lappend dma_ports dma${port}_seg_valid dma${port}_seg_ready dma${port}_seg_last dma${port}_seg_error {*}[bus dma${port}_seg_data]
}
place_along $dma_ports east [expr {$core_y0 + 1.0}] [expr {$core_y1 - 1.0}]

# NORTH: SCAN WEST OF THE CENTRE, CORE CLOCK AND RESET AT IT, APB EAST OF IT
set north_pitch [expr {4 * $track_pitch}]
set centre [expr {$die_x1 / 2.0}]
place_along {rst_n clk} north [expr {$centre - $north_pitch}] $centre

set scan_ports [list test_mode scan_en {*}[bus scan_in] {*}[bus scan_out]]
set scan_east [expr {$centre - 8 * $track_pitch}]
place_along $scan_ports north [expr {$scan_east - ([llength $scan_ports] - 1) * $north_pitch}] $scan_east

set apb_ports [list pclk presetn apb_sel apb_enable apb_write {*}[bus apb_addr] {*}[bus apb_wdata] {*}[bus apb_rdata] apb_ready apb_slverr]
set apb_west [expr {$centre + 8 * $track_pitch}]
place_along $apb_ports north $apb_west [expr {$apb_west + ([llength $apb_ports] - 1) * $north_pitch}]

# UNPLACED PORTS
set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports left unplaced, such as [lrange $unplaced 0 4]"
}
