set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set macros {fakeram_256x128 fakeram_256x64 fakeram7_256x32}

# LEF
proc read_lefs {} {
  global platform macros
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(ASAP7_USE_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
}

# LIBERTY, SLOW CORNER
proc read_libraries {} {
  global lib_dir macros
  foreach vt $::env(ASAP7_USE_VT) {
    foreach group {INVBUF SIMPLE AO OA} {
      set release [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${release}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
  }
}

# WIRES
proc set_wires {} {
  global platform
  source $platform/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# CELLS BARRED AS IN SYNTHESIS
proc set_cell_rules {} {
  set_dont_use {DFFHQx4_* DFFLQ* DFFLQN* SDF* ICG* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
}
