# Hand-off views

set script_dir [file dirname [file normalize [info script]]]
set project [file dirname $script_dir]
source $script_dir/corner_liberty.tcl

proc say {text} {
  puts "views: $text"
  flush stdout
}

# Put a title line on a written view
proc title {file open close text} {
  set stream [open $file r]
  set body [read $stream]
  close $stream
  set stream [open $file w]
  puts $stream "$open $text$close"
  puts -nonewline $stream $body
  close $stream
}

# Check the inputs
foreach name {VIEWS_ODB VIEWS_DIR VIEWS_CORNER VIEWS_MODE VIEWS_WRITE} {
  if {![info exists ::env($name)]} {
    say "$name is not set"
    exit 1
  }
}
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set spef_file $views/espinho_$corner.spef
foreach file [list $::env(VIEWS_ODB) $spef_file $project/constraints/$mode.sdc] {
  if {![file exists $file]} {
    say "missing $file"
    exit 1
  }
}

# Load one corner and the final database
say "$mode mode at the $corner corner, from $::env(VIEWS_ODB)"
read_corner_liberty $corner
read_db $::env(VIEWS_ODB)
read_spef $spef_file

# Read the constraints of the mode
# Port budgets take their reference register from the extracted clock
# arrivals, so the parasitics are read first. The SPEF is read again after
# the SDC, because a load set after it is timed wrongly until then.
# scan_en is held at 0 in the functional views, as a chip ties it in
# operation.
set ::env(SCAN_EN_HELD) 1
set ::clock_tree_built 1
# A timing view is written in a session of its own, from the constraints
# without their driving cells (scripts/corner_liberty.tcl).
if {"liberty" in $::env(VIEWS_WRITE)} {
  if {[llength $::env(VIEWS_WRITE)] != 1} {
    say "the Liberty view is written in a session of its own, not with $::env(VIEWS_WRITE)"
    exit 1
  }
  set dropped [read_sdc_without_driving_cells $project/constraints/$mode.sdc]
  say "constraints read without their $dropped set_driving_cell commands"
} else {
  read_sdc $project/constraints/$mode.sdc
}
read_spef $spef_file

# Drop the model's arcs that start at an output port
# The model builder times each forwarded clock output (stat_clk, rpl_clk)
# from its own pin, and OpenSTA rejects such a group at every read of the
# view (STA-1212), so those groups are taken out.
proc drop_output_arcs {file outputs} {
  set stream [open $file r]
  set text [read $stream]
  close $stream
  set kept ""
  set dropped 0
  set position 0
  while {[set start [string first "timing() \{" $text $position]] >= 0} {
    set depth 0
    for {set end $start} {$end < [string length $text]} {incr end} {
      set character [string index $text $end]
      if {$character == "\{"} {
        incr depth
      } elseif {$character == "\}"} {
        incr depth -1
        if {$depth == 0} {
          break
        }
      }
    }
    set group [string range $text $start $end]
    set line_start [expr {[string last "\n" $text $start] + 1}]
    append kept [string range $text $position [expr {$line_start - 1}]]
    if {[regexp {related_pin : "([^"]+)"} $group -> related] && $related in $outputs} {
      incr dropped
      set position [expr {$end + 2}]
    } else {
      append kept [string range $text $line_start $end]
      set position [expr {$end + 1}]
    }
  }
  append kept [string range $text $position end]
  set stream [open $file w]
  puts -nonewline $stream $kept
  close $stream
  return $dropped
}

if {"sdc" in $::env(VIEWS_WRITE)} {
  say "writing espinho_$mode.sdc"
  write_sdc -no_timestamp $views/espinho_$mode.sdc
  title $views/espinho_$mode.sdc "#" "" \
    "Espinho-SPI4 $mode mode, written by scripts/write_views.tcl from constraints/$mode.sdc on $::env(VIEWS_ODB)"
}

# Write the netlist without filler cells
# The antenna diodes stay in, because the SPEF view names their pins and a
# chip tool that reads it against a netlist without them warns at each one.
if {"netlist" in $::env(VIEWS_WRITE)} {
  set fillers {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] == "CORE_SPACER"} {
        lappend fillers [$master getName]
      }
    }
  }
  say "writing espinho.v without [join $fillers {, }]"
  write_verilog -remove_cells $fillers $views/espinho.v
  title $views/espinho.v "//" "" "Espinho-SPI4 netlist, written by scripts/write_views.tcl from $::env(VIEWS_ODB)"
}

if {"lef" in $::env(VIEWS_WRITE)} {
  say "writing espinho.lef"
  write_abstract_lef -bloat_occupied_layers $views/espinho.lef
  title $views/espinho.lef "#" "" "Espinho-SPI4 abstract, written by scripts/write_views.tcl from $::env(VIEWS_ODB)"
}

if {"liberty" in $::env(VIEWS_WRITE)} {
  say "writing espinho_$corner.lib"
  write_timing_model -library_name espinho_$corner -cell_name espinho $views/espinho_$corner.lib
  set outputs {}
  foreach port [get_ports -filter "direction == output"] {
    lappend outputs [get_name $port]
  }
  say "dropped [drop_output_arcs $views/espinho_$corner.lib $outputs] arcs that start at an output"
  title $views/espinho_$corner.lib "/*" " */" \
    "Espinho-SPI4 at the $corner corner, written by scripts/write_views.tcl from $::env(VIEWS_ODB) and $spef_file"
}
say "done"
