# Setup repair steps

# Upsize the data buffers on failing paths
# Timing repair leaves the fanout buffers of repair_design at sg13g2_buf_1
# on failing paths and stalls on them (run full 10: 0.4 to 0.7 ns each on
# the worst clk_core paths). Every sg13g2_buf_1 and sg13g2_buf_2 of the
# data network on a path with negative setup slack becomes sg13g2_buf_4.
proc upsize_failing_buffers { rounds {estimate -placement} } {
  for {set round 1} {$round <= $rounds} {incr round} {
    set cells [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
      foreach point [get_property $path points] {
        set cell [get_cells -of_objects [get_property $point pin]]
        if {$cell ne ""} {
          dict set cells [get_full_name $cell] $cell
        }
      }
    }

    set count 0
    if {$estimate eq "-global_routing"} {
      global_route -start_incremental
    }
    dict for {name cell} $cells {
      set master [get_property [get_property $cell liberty_cell] name]
      if {![regexp {^sg13g2_buf_[12]$} $master]} {
        continue
      }
      set clocked 0
      foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
      if {!$clocked} {
        replace_cell $cell sg13g2_buf_4
        incr count
      }
    }
    if {$estimate eq "-global_routing"} {
      global_route -end_incremental
    }
    estimate_parasitics $estimate
    utl::info FLW 68 "Upsized $count buffers on failing paths, round $round, worst setup slack [format %.3f [sta::worst_slack -max]] ns"
    if {$count == 0} {
      break
    }
  }
}

# Remove chains of repair buffers
# repair_timing strings rebuffer cells one after another on a side branch
# and then stalls on it (run full 10: eleven sg13g2_buf_1 in a row on the
# worst packer path). Each rebuffer cell that drives, or is driven by,
# another rebuffer cell of the same master is removed before the next
# repair. remove_buffers with no argument would strip every buffer, the
# clock tree too, so it runs only on a non-empty list.
proc remove_rebuffer_chains { {estimate -placement} } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *rebuffer* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set input [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    set chained 0
    if {[llength $loads] == 1 && [string match *rebuffer* [[lindex $loads 0] getName]]} {
      set chained 1
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match *rebuffer* [[$driver getInst] getName]]
        && [[$driver getInst] getMaster] eq [$inst getMaster]} {
      set chained 1
    }
    if {$chained} {
      lappend names [$inst getName]
    }
  }

  if {[llength $names] > 0} {
    if {$estimate eq "-global_routing"} {
      global_route -start_incremental
    }
    remove_buffers {*}$names
    if {$estimate eq "-global_routing"} {
      global_route -end_incremental
    }
    estimate_parasitics $estimate
  }
  utl::info FLW 69 "Removed [llength $names] chained repair buffers, worst setup slack [format %.3f [sta::worst_slack -max]] ns"
}
