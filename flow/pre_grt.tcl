# First hook of the global route stage
#
# The layer adjustments of the stage (flow/grt_layers.tcl), then, with
# GRT_REPAIR = 1, the stage's own repair procedures (flow/grt_repair.tcl).
set ::pre_grt_dir [file dirname [file normalize [info script]]]
source [file join $::pre_grt_dir grt_layers.tcl]
if {$::env(GRT_REPAIR) == 1} {
  source [file join $::pre_grt_dir grt_repair.tcl]
}
