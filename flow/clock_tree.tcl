# The clock tree above a register, on the database: its leaf (the cell that drives the clock pin), the
# nearest clock gate above it or none, its depth in cells from the clock port, and that port. Every cell
# passed is counted in the array ::clock_tree_seen.
proc clock_tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]
}

proc clock_tree_path {net} {
  set leaf ""
  set gate none
  set depth 0
  set port ""
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      set port [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![clock_tree_cell $inst]} break
    if {$leaf eq ""} {
      set leaf [$inst getName]
    }
    incr depth
    set ::clock_tree_seen([$inst getName]) [[$inst getMaster] getName]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {$gate eq "none"} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  return [list $leaf $gate $depth $port]
}
