# ============================================================================
# congestion_image.tcl : global-route congestion picture of a database
# ============================================================================

read_db $::env(IMAGE_ODB)

# The heat map needs the router's own grid, which the database does not
# keep, so the nets are routed again with the stage's layers, adjustments
# and rounds (backend.mk).
source [file join [file dirname [info script]] fastroute.tcl]
global_route -congestion_iterations 5 -critical_nets_percentage 0 -allow_congestion

set height     [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr {$height / 1200.0}]
gui::show "gui::set_display_controls {Nets/*} visible false
           gui::set_display_controls {Instances/*} visible false
           gui::set_display_controls {Instances/Macro} visible true
           gui::set_display_controls {Heat Maps/Routing Congestion} visible true
           gui::set_heatmap Routing ShowLegend 1
           gui::fit
           save_image -resolution $resolution $::env(IMAGE_FILE)" false
