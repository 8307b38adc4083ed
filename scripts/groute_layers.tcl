# GLOBAL ROUTE BY LAYER
# Routes the clock-tree database of a level again, as the global-route stage first does, and prints
# the demand, capacity and congestion of each layer. Nothing is written back.
source flow/settings.tcl

read_db $results/3_cts.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $sdc
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose
