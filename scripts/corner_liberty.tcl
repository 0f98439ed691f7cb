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

# Read a mode's constraints without their input driving cells
# The timing model builder counts an input's driving cell into every arc
# from that input, the clock ports' too, so a chip that times its own
# driver ahead of the block would count the driver twice. The timing views
# and the port timing that they are compared with are therefore written
# from the constraints without set_driving_cell; the SDC views keep it.
# Stops if the constraints have no driving cell to leave out.
proc read_sdc_without_driving_cells {file} {
  set stream [open $file r]
  set text [string map [list "\\\n" " "] [read $stream]]
  close $stream
  set kept {}
  set dropped 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      incr dropped
    } else {
      lappend kept $line
    }
  }
  if {$dropped == 0} {
    error "no set_driving_cell in $file"
  }
  set stream [file tempfile copy espinho_views.sdc]
  puts $stream [join $kept "\n"]
  close $stream
  try {
    read_sdc $copy
  } finally {
    file delete $copy
  }
  return $dropped
}
