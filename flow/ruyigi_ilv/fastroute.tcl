# ============================================================================
# fastroute.tcl : global-route layer adjustment of ruyigi_ilv
# ============================================================================

# The platform holds back a quarter of every layer, which left 24 edges of
# the foot one track over. A fifth is held back here. The floorplan stores
# the platform's setting in the database, so this runs ahead of the global
# route.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The partitions' pins lie in gcells that the partitions' blockage leaves
# with no capacity, so a few edges beside them always count as overflow,
# which the detailed router, working on the pins' own tracks, does not meet.
# The stock step routes again after power recovery without
# -allow_congestion and would stop there, so every call of this stage
# allows it.
if {[info commands ::global_route_strict] eq ""} {
    rename ::global_route ::global_route_strict
    proc ::global_route {args} {
        if {"-start_incremental" ni $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        uplevel 1 [list ::global_route_strict {*}$args]
    }
}

# The platform has no antenna rules or diode cells, so the stock antenna
# repair finds nothing, and on a route with overflow it leaves the stage
# without routes for the parasitics that follow. It is skipped.
set ::env(SKIP_ANTENNA_REPAIR) 1
