# Wire parasitics for the flow's estimates, fitted to extracted wires
#
# Written by scripts/calibrate_rc.py; do not edit by hand. Fitted over
# the 141510 routed nets of run full 10 before the ECO stage, against the wires that flow/eco_rcx.tcl extracted;
# the capacitance fit leaves a mean absolute error of 12.8% per net.
# Units are the kit's: kohm and pF per um, kohm per via.

# Start from the kit's values, for the layers and cuts not fitted
source $::env(PLATFORM_DIR)/setRC.tcl

# Global-route estimates, per layer
set_layer_rc -layer Metal2 -resistance 4.36817E-04 -capacitance 1.39497E-04
set_layer_rc -layer Metal3 -resistance 4.40447E-04 -capacitance 1.59190E-04
set_layer_rc -layer Metal4 -resistance 4.37392E-04 -capacitance 1.77567E-04
set_layer_rc -layer Metal5 -resistance 4.39557E-04 -capacitance 1.86289E-04
set_layer_rc -via Via1 -resistance 2.00832E-02
set_layer_rc -via Via2 -resistance 2.00725E-02
set_layer_rc -via Via3 -resistance 2.00684E-02
set_layer_rc -via Via4 -resistance 2.01389E-02

# Placement and tree estimates, one value per unit length
# signal: fitted over 21592 nets, 6174.1 mm of estimated wire
set_wire_rc -signal -resistance 1.84098E-03 -capacitance 2.04380E-04
# clock: fitted over 7111 nets, 1627.5 mm of estimated wire
set_wire_rc -clock -resistance 1.67188E-03 -capacitance 1.59843E-04
