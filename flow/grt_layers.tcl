# Global-route layer adjustments for the global route stage
#
# GRT_LAYER_ADJUSTMENTS lists layer and adjustment pairs that replace the
# floorplan's (flow/fastroute.tcl) from the first global route on. Empty
# keeps the floorplan's. Sourced by the stage's first hook.
if {[env_var_exists_and_non_empty GRT_LAYER_ADJUSTMENTS]} {
  foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
    utl::info FLW 96 [format "Global route stage: %s adjustment %.2f" $layer $adjustment]
  }
}
