# Every row piece gets a tap at each end and at most TAP_DISTANCE apart between them. The stock tap step
# leaves the short rows beside macros without one, and the channels are made of such rows.
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set site_dbu [expr {round($site_width * $dbu)}]
set tap_step [expr {round($::env(TAP_DISTANCE) * $dbu)}]
set tap_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set start [$box xMin]
  set room [expr {[$box xMax] - $tap_width - $start}]
  if {$room < 0} continue
  set gaps [expr {max(1, int(ceil($room / double($tap_step))))}]
  set places {}
  for {set i 0} {$i <= $gaps} {incr i} {
    set offset [expr {int(round($room * $i / double($gaps) / $site_dbu)) * $site_dbu}]
    set offset [expr {min($offset, ($room / $site_dbu) * $site_dbu)}]
    if {$offset ni $places} {
      lappend places $offset
    }
  }
  foreach offset $places {
    set tap [odb::dbInst_create $block $tap_master TAP_[incr tap_count]]
    $tap setOrient [$row getOrient]
    $tap setLocation [expr {$start + $offset}] [$box yMin]
    $tap setPlacementStatus LOCKED
  }
}
puts "taps: $tap_count placed"
