# Floorplan additions

set script_dir [file dirname [info script]]
source [file join $script_dir keepout.tcl]
source [file join $script_dir scan_replace.tcl]
