# Wire parasitics for the flow's estimates, fitted to extracted wires
#
# Written by scripts/calibrate_rc.py; do not edit by hand. Fitted over
# the 147046 routed nets of run full 13 (typical-corner extraction of its final database);
# the capacitance fit leaves a mean absolute error of 13.7% per net.
# Units are the kit's: kohm and pF per um, kohm per via. The values
# below are nominal; each corner scales the capacitance as sign-off's
# extraction does (slow 1.12, fast 0.88). The kit's values for the
# layers and cuts not fitted are left unscaled.

# Start from the kit's values, for the layers and cuts not fitted
source $::env(PLATFORM_DIR)/setRC.tcl

proc espinho_setrc {corner_args scale} {
  # Global-route estimates, per layer
  set_layer_rc {*}$corner_args -layer Metal2 -resistance 4.37403E-04 -capacitance [expr {1.41607E-04 * $scale}]
  set_layer_rc {*}$corner_args -layer Metal3 -resistance 4.40410E-04 -capacitance [expr {1.73006E-04 * $scale}]
  set_layer_rc {*}$corner_args -layer Metal4 -resistance 4.36891E-04 -capacitance [expr {1.80646E-04 * $scale}]
  set_layer_rc {*}$corner_args -layer Metal5 -resistance 4.38919E-04 -capacitance [expr {1.67605E-04 * $scale}]
  set_layer_rc {*}$corner_args -via Via1 -resistance 2.00758E-02
  set_layer_rc {*}$corner_args -via Via2 -resistance 2.00848E-02
  set_layer_rc {*}$corner_args -via Via3 -resistance 2.00779E-02
  set_layer_rc {*}$corner_args -via Via4 -resistance 2.01967E-02
  # Placement and tree estimates, one value per unit length
  # signal: fitted over 22580 nets, 6079.8 mm of estimated wire
  set_wire_rc {*}$corner_args -signal -resistance 1.71646E-03 -capacitance [expr {1.82577E-04 * $scale}]
  # clock: fitted over 7117 nets, 1726.7 mm of estimated wire
  set_wire_rc {*}$corner_args -clock -resistance 1.49705E-03 -capacitance [expr {1.49415E-04 * $scale}]
}

# Each loaded corner takes its own scale; a session with one unnamed
# corner names it in RC_CORNER, and is nominal without it. The choice
# is made inside a procedure, so that no variable of the script that
# sources this file is overwritten.
proc espinho_setrc_corners {} {
  set scaled 0
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {[sta::find_scene $corner] ne "NULL"} {
      espinho_setrc [list -corner $corner] $scale
      incr scaled
    }
  }
  if {!$scaled} {
    set scale 1.0
    if {[info exists ::env(RC_CORNER)] && $::env(RC_CORNER) ne ""} {
      set scales {slow 1.12 fast 0.88 typ 1.0}
      if {![dict exists $scales $::env(RC_CORNER)]} {
        error "setrc: unknown RC_CORNER $::env(RC_CORNER)"
      }
      set scale [dict get $scales $::env(RC_CORNER)]
    }
    espinho_setrc {} $scale
  }
}
espinho_setrc_corners
