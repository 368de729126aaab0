set results $::env(RESULTS_DIR)
set database $::env(EQUIV_DATABASE)
set netlist [file rootname [file tail $database]].v
read_db $database
set block [ord::get_db_block]

# PHYSICAL CELLS
# Taps, fillers and decaps have supply pins only and no Liberty view, so they stay out of the netlists.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

# FULL NETLIST
write_verilog -remove_cells $physical $results/$netlist

# COPY FOR EQUIVALENCE
# The scan outputs leave the port list and stay as unread nets, as they are left out of the reference.
foreach port $::env(EQUIV_REMOVED_PORTS) {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $port || [string match "$port\\\[*" $name]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}
write_verilog -remove_cells $physical $results/equiv/in/$netlist
