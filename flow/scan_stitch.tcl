# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set band_width 100.0
set dbu [$block getDbUnitsPerMicron]

# Follow a clock pin back through buffers and gates to a port or a clock multiplexer
proc clock_source {iterm} {
  for {set depth 0} {$depth < 50} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return "port [[lindex $bterms 0] getName]"
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver == ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_mux2* $master]} {
      return "mux [$inst getName]"
    } elseif {[string match sg13g2_slgcp* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
      set iterm [$inst findITerm A]
    } else {
      return "cell [$inst getName]"
    }
  }
  return ""
}

# Sort flops along vertical bands, alternating direction in each band
proc serpentine {flops band_width dbu} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($x / ($band_width * $dbu))}]
    set along [expr {$band % 2 ? -$y : $y}]
    lappend keyed [list $band $along $x $inst]
  }
  # lsort is stable, so sort by the least significant key first: x, then
  # the position along the band, then the band
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# Find the synchronizers' first stages from the netlist's sync_cell instances
set sync_paths {}
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set text [read $netlist]
close $netlist
set module_instances [dict create]
set current_module ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*module\s+([^\s(]+)} $line -> name]} {
    set current_module [string trimleft $name "\\"]
  } elseif {[regexp {^\s*(\\?\S+)\s+(\\?\S+)\s*\($} $line -> module_name instance_name]} {
    dict lappend module_instances $current_module [list [string trimleft $module_name "\\"] [string trimleft $instance_name "\\"]]
  }
}
proc find_sync_paths {module_instances module prefix} {
  set found {}
  if {![dict exists $module_instances $module]} {
    return $found
  }
  foreach entry [dict get $module_instances $module] {
    lassign $entry child instance
    set path [expr {$prefix == "" ? $instance : "$prefix/$instance"}]
    if {[regexp {^sync_cell($|\$)} $child]} {
      lappend found $path
    } else {
      lappend found {*}[find_sync_paths $module_instances $child $path]
    }
  }
  return $found
}
set sync_paths [find_sync_paths $module_instances $::env(DESIGN_NAME) ""]
if {[llength $sync_paths] == 0} {
  utl::error FLW 60 "No sync_cell instance found in the netlist"
}

# Collect the scan flops by clock tree
set spi_flops {}
set spi_set [dict create]
set core_flops {}
set sync_first {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_sdfrbpq_* $master]} {
    if {[string match sg13g2_*df* $master]} {
      utl::error FLW 61 "[$inst getName] is $master, not a scan flop"
    }
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  set in_spi_tree 0
  if {[lindex $source 0] == "mux"} {
    set a0_source [clock_source [[$block findInst [lindex $source 1]] findITerm A0]]
    set in_spi_tree [expr {$a0_source == "port clk_spi"}]
  } elseif {$source == "port clk_spi"} {
    set in_spi_tree 1
  } elseif {$source == ""} {
    utl::warn FLW 62 "[$inst getName] has no traceable clock"
  }
  if {$in_spi_tree} {
    lappend spi_flops $inst
    dict set spi_set $inst 1
  } else {
    lappend core_flops $inst
  }
}

# Mark first stages: flops of a synchronizer whose D does not come from a flop of the same one
foreach inst [concat $spi_flops $core_flops] {
  set name [$inst getName]
  foreach path $sync_paths {
    if {[string match $path/* $name]} {
      set first 1
      set d_net [[$inst findITerm D] getNet]
      if {$d_net != "NULL"} {
        foreach iterm [$d_net getITerms] {
          if {[$iterm isOutputSignal] && [string match $path/* [[$iterm getInst] getName]] \
              && [string match sg13g2_sdfrbpq_* [[[$iterm getInst] getMaster] getName]]} {
            set first 0
          }
        }
      }
      if {$first} {
        dict set sync_first $name 1
      }
    }
  }
}
utl::info FLW 63 "[llength $spi_flops] flops on the clk_spi tree, [llength $core_flops] on the clk_core trees, [dict size $sync_first] synchronizer first stages"

# Order the clk_spi flops first, so that only one chain changes tree
# That chain starts on a clk_core flop all the same, because scan_in is
# budgeted against clk_core, and a first flop on clk_spi made the port a
# clk_core to clk_spi crossing (-3.1 ns after the tree).
set core_ordered [serpentine $core_flops $band_width $dbu]
set ordered [concat [lrange $core_ordered 0 0] [serpentine $spi_flops $band_width $dbu] [lrange $core_ordered 1 end]]
set total [llength $ordered]
set spi_count [llength $spi_flops]

# Cut the order into balanced chains
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set members [lrange $ordered $start [expr {$start + $length - 1}]]
  # Move a synchronizer first stage away from the chain's end
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![dict exists $sync_first [[lindex $members $index] getName]]} {
      break
    }
  }
  if {$index != $last} {
    set keeper [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $keeper
  }
  if {[dict exists $sync_first [[lindex $members end] getName]]} {
    utl::error FLW 64 "Chain $chain still ends on a synchronizer first stage"
  }
  lappend chains $members
  incr start $length
}

# Find or make the net on a pin
proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Take the tie, and any port buffer behind it, off a scan output port
proc free_port {block port_name} {
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  set dead_net $net
  while {$dead_net != "NULL"} {
    set upstream "NULL"
    foreach iterm [$dead_net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf* $master]} {
        set upstream [[$inst findITerm A] getNet]
      } elseif {![string match sg13g2_tie* $master]} {
        utl::error FLW 68 "$port_name is driven by [$inst getName], not by a tie"
      }
      odb::dbInst_destroy $inst
    }
    if {$dead_net != $net && [llength [$dead_net getITerms]] == 0} {
      odb::dbNet_destroy $dead_net
    }
    set dead_net $upstream
  }
  if {[llength [$net getITerms]] > 0} {
    utl::error FLW 67 "The tie on $port_name also drives [llength [$net getITerms]] cell pins"
  }
  return $net
}

set scan_enable [[$block findBTerm scan_en] getNet]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set port_buffer_master [$db findMaster sg13g2_buf_1]
set lockups 0
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]

# Stitch each chain from its scan input to its scan output
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set previous_net [$in_bterm getNet]
  if {$previous_net == "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_bterm connect $previous_net
  }

  # Buffer the scan input at its port, as the placer's port buffering does
  # for the other inputs: the chains are stitched after that step, and in
  # run full 12 scan_in[7] reached its first flop with no buffer between
  set port_buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$chain"]
  [$port_buffer findITerm A] connect $previous_net
  set previous_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$port_buffer findITerm X] connect $previous_net
  set port_box [$in_bterm getBBox]
  set core_box [$block getCoreArea]
  set port_x [expr {min(max([$port_box xCenter], [$core_box xMin]), [$core_box xMax] - [[$port_buffer getMaster] getWidth])}]
  set port_y [expr {min(max([$port_box yCenter], [$core_box yMin]), [$core_box yMax] - [[$port_buffer getMaster] getHeight])}]
  $port_buffer setLocation $port_x $port_y
  $port_buffer setPlacementStatus PLACED
  set previous_spi 0
  set previous ""
  set position 0
  foreach inst $members {
    set in_spi [dict exists $spi_set $inst]

    # Hold the data half a cycle where the chain changes tree
    if {$previous != "" && $previous_spi != $in_spi} {
      set name "scan_lockup_${chain}_$position"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_reset_n"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $previous_net
      lassign [$previous getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      puts $chain_file "$chain $position $name"
      incr lockups
    }

    foreach pin {SCD SCE} {
      [$inst findITerm $pin] disconnect
    }
    [$inst findITerm SCD] connect $previous_net
    [$inst findITerm SCE] connect $scan_enable
    set previous_net [net_of $block [$inst findITerm Q] "[$inst getName]_q"]
    set previous $inst
    set previous_spi $in_spi
    puts $chain_file "$chain $position [$inst getName]"
    incr position
  }

  # Drive the scan output from the chain's last flop
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set old_net [free_port $block "scan_out\[$chain\]"]
  $out_bterm disconnect
  $out_bterm connect $previous_net
  if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  utl::info FLW 65 "Chain $chain: [llength $members] flops from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
close $chain_file
utl::info FLW 66 "Stitched $total flops into $chain_count chains with $lockups lockup latches"

# Buffer the scan enable
source [file join [file dirname [info script]] scan_enable_tree.tcl]

# Connect the supplies of the latches, their ties and the port buffers
global_connect
