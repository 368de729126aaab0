set block [ord::get_db_block]
set db [ord::get_db]

proc split_name {name} {
  if {![regexp {^(.*)[./]([^./]+)$} $name -> parent leaf]} {
    set parent ""
    set leaf $name
  }
  regsub {\$.*$} $leaf "" leaf
  return [list $parent $leaf]
}

# SYNCHRONIZERS
# An instance whose flops are exactly stage1 and stage2 is a two-flop synchronizer, and one with sync1_n,
# sync2_n, hold1 and hold2 a reset synchronizer. Their flops stay plain and out of the chains.
set synchronizer_sets [list [lsort {stage1 stage2}] [lsort {sync1_n sync2_n hold1 hold2}]]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match DFF* [[$inst getMaster] getName]]} continue
  lassign [split_name [$inst getName]] parent leaf
  dict set leaves $parent $leaf 1
}
set synchronizers {}
dict for {parent names} $leaves {
  if {[lsort [dict keys $names]] in $synchronizer_sets} {
    lappend synchronizers $parent
  }
}

# SWAP
# Each DFFHQNx<n> becomes SDFHx<n> under its own name, with SE on scan_en. SI stays open until the chains
# are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
  set name [$inst getName]
  if {[lindex [split_name $name] 0] in $synchronizers} {
    incr kept
    continue
  }
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}_scan_twin]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept synchronizer flops kept in [llength $synchronizers] synchronizers"
