# Hand-off view sessions

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/corner_liberty.tcl

proc say {text} {
  puts "views_check: $text"
  flush stdout
}

set step $::env(CHECK_STEP)
set views $::env(CHECK_VIEWS)
set corner $::env(CHECK_CORNER)

# Read the abstract and the model as a chip does
if {$step == "load"} {
  read_kit_lef
  read_corner_liberty $corner
  say "reading espinho.lef and espinho_$corner.lib"
  read_lef $views/espinho.lef
  read_liberty $views/espinho_$corner.lib
  read_verilog $::env(CHECK_WRAPPER)
  link_design chip
  set master [[ord::get_db] findMaster espinho]
  if {$master == "NULL"} {
    say "no LEF macro espinho"
    exit 1
  }
  set pins {}
  set supplies {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      lappend pins [$term getName]
    } else {
      lappend supplies [$term getName]
    }
  }
  set ports {}
  foreach port [get_lib_pins espinho_$corner/espinho/*] {
    if {[get_property $port direction] in {input output}} {
      lappend ports [get_name $port]
    }
  }
  say "macro [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um"
  say "LEF pins [lsort $pins]"
  say "LEF supplies [lsort $supplies]"
  say "Liberty ports [lsort $ports]"
  say "instances [llength [get_cells *]]"
  exit 0
}

# Read the netlist, one mode's constraints and one corner's parasitics
if {$step == "sdc"} {
  read_kit_lef
  read_corner_liberty $corner
  read_verilog $views/espinho.v
  link_design espinho
  say "reading espinho_$::env(CHECK_MODE).sdc"
  read_sdc $views/espinho_$::env(CHECK_MODE).sdc
  say "constraints read"
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  say "clocks [lsort $clocks]"
  say "reading espinho_$corner.spef"
  read_spef $views/espinho_$corner.spef

  # Count the drivers that the parasitics miss
  # An output left open (clock tree dummy loads, the macros' unused data
  # bits) has no wire to annotate, so only drivers of a net with a load are
  # counted.
  set report_file $::env(CHECK_WORK)/annotation_$corner.txt
  report_parasitic_annotation -report_unannotated > $report_file
  set stream [open $report_file r]
  set section ""
  set missing 0
  set partial 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
      set section [expr {$partially == "" ? "whole" : "partial"}]
    } elseif {$section == "whole" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin == ""} {
        incr missing
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net != "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        incr missing
      }
    } elseif {$section == "partial" && [regexp {^ (\S+)$} $line]} {
      incr partial
    }
  }
  close $stream
  say "drivers on a net without parasitics $missing, partly without $partial"
  exit 0
}

# Time the ports of the final database as the model builder does
# The model builder sets the port delays, port loads and derates aside and
# times each input from an unclocked arrival at 0. The same is done here with
# an input delay of 0 on the related clock, and the loads of the constraints
# are kept for the outputs.
if {$step == "reference"} {
  read_corner_liberty $corner
  read_db $::env(CHECK_ODB)
  read_spef $::env(CHECK_SPEF)
  # As the timing views are written: without the driving cells
  set dropped [read_sdc_without_driving_cells $::env(CHECK_SDC)]
  say "constraints read without their $dropped set_driving_cell commands"
  read_spef $::env(CHECK_SPEF)
  unset_timing_derate
  set requests {}
  set stream [open $::env(CHECK_REQUESTS) r]
  while {[gets $stream line] >= 0} {
    lappend requests $line
  }
  close $stream
  foreach request $requests {
    lassign $request kind port clock
    if {$kind == "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } elseif {$kind == "output"} {
      set_output_delay 0 -clock $clock [get_ports $port]
    }
  }

  set result [open $::env(CHECK_OUT) w]
  foreach request $requests {
    lassign $request kind port clock
    foreach rf {rise fall} {
      if {$kind == "input"} {
        foreach {side delay} {setup max hold min} {
          set value ""
          foreach end [find_timing_paths -${rf}_from [get_ports $port] -path_delay $delay \
                         -group_path_count 100000 -endpoint_path_count 1] {
            if {[$end target_clk] == "NULL" || [get_name [$end target_clk]] != $clock} {
              continue
            }
            if {$side == "setup"} {
              set margin [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]
            } else {
              set margin [expr {[$end target_clk_delay] - [$end data_arrival_time] + [$end margin]}]
            }
            if {$value == "" || $margin > $value} {
              set value $margin
            }
          }
          if {$value != ""} {
            puts $result "$side $port $clock $rf [format %.5f [expr {$value * 1e9}]]"
          }
        }
      } elseif {$kind == "output"} {
        set value ""
        foreach end [find_timing_paths -${rf}_to [get_ports $port] -path_delay max \
                       -group_path_count 10 -endpoint_path_count 1] {
          set arrival [$end data_arrival_time]
          if {$value == "" || $arrival > $value} {
            set value $arrival
          }
        }
        if {$value != ""} {
          puts $result "output $port $clock $rf [format %.5f [expr {$value * 1e9}]]"
        }
      }
    }
  }
  close $result
  say "reference written to $::env(CHECK_OUT)"
  exit 0
}

say "unknown step $step"
exit 1
