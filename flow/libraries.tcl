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

# HOLD DELAY CELLS
# A revision may free the library's delay cells, which the rule above bars with the other weak cells, for hold
# repair alone. They pad the scan hops in less area than buffers, but are too weak for other uses.
proc free_hold_cells {} {
  if {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) ne ""} {
    unset_dont_use $::env(HOLD_DELAY_CELLS)
  }
}

# TEST PORTS
# Case analysis holds scan_en and test_mode in every mode, so the timer gives their nets no slew. They
# switch between modes all the same, so design repair lifts the case analysis, and the constraints are
# read again afterwards.
proc free_test_ports {modes} {
  set ports [get_ports {scan_en test_mode}]
  if {[llength $modes] == 0} {
    unset_case_analysis $ports
  }
  foreach mode $modes {
    set_mode $mode
    unset_case_analysis $ports
  }
}

# LIBERTY AT SS AND FF
# Each mode is timed at both corners. The macros have one view, which serves both.
proc corner_liberty {corner} {
  global lib_dir macros
  set files {}
  foreach vt $::env(ASAP7_USE_VT) {
    foreach group {INVBUF SIMPLE AO OA} {
      set release [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $macros {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

proc read_corner_libraries {} {
  global macros
  foreach file [concat [corner_liberty SS] [lrange [corner_liberty FF] 0 end-[llength $macros]]] {
    read_liberty $file
  }
}

# SCENES
proc define_scenes {} {
  foreach mode $::env(MODES) {
    foreach corner {SS FF} {
      define_scene ${mode}_[string tolower $corner] -mode $mode -liberty [corner_liberty $corner]
    }
  }
}

# SLACK BY SCENE
proc write_scene_slack {file} {
  set out [open $file w]
  foreach scene [sta::scenes] {
    set name [$scene name]
    foreach side {max min} {
      set worst ""
      foreach end [find_timing_paths -scenes $name -path_delay $side -group_path_count 1] {
        set value [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $value < $worst} {
          set worst $value
        }
      }
      set total 0.0
      set failing 0
      foreach end [find_timing_paths -scenes $name -path_delay $side -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [sta::time_sta_ui [$end slack]]}]
        incr failing
      }
      puts $out [format "%-10s %s worst %7.1f total %9.1f failing %d" $name $side $worst $total $failing]
    }
  }
  close $out
}
