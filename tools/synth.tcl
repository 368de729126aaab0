set results [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $results

# LIBRARIES
# SS corner, three thresholds. The first file sets the units (ps, fF), so the macros come last.
foreach vt $::env(ASAP7_USE_VT) {
  foreach group {INVBUF SIMPLE AO OA} {
    set release [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${release}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

# Flops must have a scan twin (DFFHQNx1..3 become SDFHx1..3 after the floorplan), scan and clock-gate
# cells are placed by the flow or the RTL only, and the weakest drives crowd the pins of the M1 tracks.
set_dont_use {*/DFFHQx4_* */DFFLQ* */DFFLQN* */SDF* */ICG* */DHL* */DLL* */*x1p*_ASAP7* */*xp*_ASAP7*}
set_thread_count 8

# DESIGN
read_rtl -top dtfe $sources

# Every module keeps its level, so that cells and paths can be counted by unit, and logic is still
# optimised across the levels.
set_keep_hierarchy -all -across
set_reset_inputs {rst_n presetn}

# The RTL check pairs registers by name, so none may be merged, dropped as constant or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# BUILD
synthesize -effort high -stages $results/equiv/in/stages
report_results > $results/synth_results.txt
report_estimate -path_count 4 > $results/synth_estimate.txt
report_cell_usage > $results/synth_cells.txt
write_register_record $results/synth_registers.tsv
write_netlist $results/synth.v
