# Open nets after the ECO stage, in a session of its own
#
# The detailed router reports no violation on a net that it has left in
# pieces: in run full 15 the ECO stage's detailed route split the untouched
# clock trunk net clock_trunk_clk_core_west_2_1_3_net in two, and only
# sign-off's LVS and parasitics checks found it. This session reads the
# database ECO_CHECK_DB and its extraction ECO_CHECK_SPEF (written by
# flow/eco_rcx.tcl) and stops if a driver with a load has no parasitics or
# only part of them, which is how an open net reads in the extraction.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_CHECK_DB)
read_spef $::env(RESULTS_DIR)/$::env(ECO_CHECK_SPEF)

set report_file $::env(REPORTS_DIR)/5_eco_annotation.txt
report_parasitic_annotation -report_unannotated > $report_file
set stream [open $report_file r]
set section ""
set sections 0
set faults {}
set open_nets {}
while {[gets $stream line] >= 0} {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
    set section [expr {$partially == "" ? "whole" : "partial"}]
    incr sections
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    # An output left open (clock tree dummy loads, the macros' unused data
    # bits) has no wire to annotate: only a driver of a net with a load
    # counts
    set pin [get_pins -quiet $name]
    if {$pin == ""} {
      lappend faults "$section $name"
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net != "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      lappend faults "$section $name ([$net getName])"
      lappend open_nets [$net getName]
    }
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> load]} {
    # A load that the driver's parasitics do not reach
    lappend faults "load $load"
  } elseif {$section ne "" && [string trim $line] ne ""} {
    utl::error FLW 106 "Cannot read '$line' in $report_file"
  }
}
close $stream
if {$sections != 2} {
  utl::error FLW 107 "$report_file has $sections of its two sections"
}
# The nets go to ECO_OPEN_NETS, if set, for flow/eco_reroute.tcl
if {[env_var_exists_and_non_empty ECO_OPEN_NETS]} {
  set stream [open $::env(RESULTS_DIR)/$::env(ECO_OPEN_NETS) w]
  puts $stream [join [lsort -unique $open_nets] "\n"]
  close $stream
}
if {[llength $faults] > 0} {
  utl::error FLW 105 "[llength $faults] driver or load pins have no or partial parasitics in $::env(ECO_CHECK_DB): [lrange $faults 0 4]"
}
utl::info FLW 108 "Every driver with a load in $::env(ECO_CHECK_DB) has whole parasitics"
