# Small layout picture of a level for the run records
read_db $::env(ODB)

# Routing congestion
# The heat map needs a global route in the session, so the placed or routed cells are
# routed again on the stage's own layers and capacities.
if {[info exists ::env(CONGESTION)] && $::env(CONGESTION)} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_display_controls "Layers/*" visible false
}
save_image -resolution $::env(RESOLUTION) $::env(PNG)
