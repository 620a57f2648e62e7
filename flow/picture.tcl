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
    gui::fit
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -resolution $::env(RESOLUTION) $::env(PNG)
if {[info exists ::env(CONGESTION)] && $::env(CONGESTION)} {
    exit
}
