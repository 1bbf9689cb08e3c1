# =============================================================================
# route.tcl    Global routing layers and capacity
# =============================================================================

# Signals stay on Metal2 to Metal5. Metal2 carries the cells' pin access and
# is reduced most, which keeps detailed routing off a crowded layer.
# Clock nets above the leaves go on Metal4 and Metal5, the layers that the
# tree was built for (clock.tcl). Leaf nets use the signal layers.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The repair after global routing runs with the SRAM pin nets released
source [file join [file dirname [info script]] sram_hold.tcl]
