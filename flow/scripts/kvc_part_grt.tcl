# Global routing layers

# Over the banks M6 is the only horizontal layer, and the append and stream buses cross it from
# edge to edge. Keep a smaller reserve on M6 and M5 than the platform's 25%, so that the bus
# tracks over the banks count.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5 $::env(PART_M5_ADJUSTMENT)
set_global_routing_layer_adjustment M6 $::env(PART_M6_ADJUSTMENT)

# Read the constraints again, so that port delays count from the registers' mean clock arrival on
# the tree as it stands after placement repair, not as it stood when the tree was built
set ::clock_tree_built 1
source $::env(PART_PORT_VIEW_TCL)
