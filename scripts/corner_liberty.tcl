# Liberty of one corner

# Read the cells and macros of one corner
# Each corner is read in a session of its own, because with several loaded a
# generated clock takes the slow corner's latency at the fast one too.
proc read_corner_liberty {corner} {
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set cell_lib $flow_home/platforms/ihp-sg13g2/lib
  set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set sram_names {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
  switch $corner {
    slow {
      set libs [list $cell_lib/sg13g2_stdcell_slow_1p08V_125C.lib]
      set sram_corner slow_1p08V_125C
    }
    fast {
      set libs [list $cell_lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
      set sram_corner fast_1p32V_m55C
    }
    default {
      error "unknown corner $corner"
    }
  }
  foreach name $sram_names {
    lappend libs $sram_lib/${name}_$sram_corner.lib
  }
  foreach lib $libs {
    if {![file exists $lib]} {
      error "missing Liberty $lib"
    }
    read_liberty $lib
  }
  return $libs
}

# Read the technology, cell and macro LEF
proc read_kit_lef {} {
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set lef_dir $flow_home/platforms/ihp-sg13g2/lef
  set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
  read_lef $lef_dir/sg13g2_tech.lef
  read_lef $lef_dir/sg13g2_stdcell.lef
  foreach name {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_lef $sram_lef/$name.lef
  }
}
