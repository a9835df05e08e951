# ============================================================================
# trial_trunk.tcl : the clock trunk routed again inside the ECO's route
# ============================================================================
# A trial, not a stage of the release run. Environment: TRIAL_IN (database),
# TRIAL_OUT (database to write), TRIAL_BOX (x0 y0 x1 y1 in um: trunk nets
# with a wire in it are routed again), ECO_ROUTE_END_ITER, REPORTS_DIR.
#
# R20's sign-off found the ECO's new and rerouted wires 24 nm from the
# released trunk's 120 nm M5 wires, where the technology asks 72 nm, while
# the ECO's router reported no miss. The trial tests whether the router
# keeps the trunk's width when it routes the trunk nets itself: each trunk
# net (one with a non-default rule) that has a wire in the box loses its
# wires and is routed again with its rule, and the router mends whatever
# then conflicts with it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRIAL_IN) [file rootname $::env(TRIAL_IN)].sdc

set block [ord::get_db_block]
lassign $::env(TRIAL_BOX) x0 y0 x1 y1
set box [lmap v [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $v}]

proc wire_in_box {net box} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    # The box of the net's pins stands for its wire's.
    set bbox [$net getTermBBox]
    lassign $box x0 y0 x1 y1
    return [expr {[$bbox xMin] <= $x1 && [$bbox xMax] >= $x0 && [$bbox yMin] <= $y1 && [$bbox yMax] >= $y0}]
}

remove_fillers
set grt_args {-congestion_iterations 5 -critical_nets_percentage 0}
global_route -start_incremental {*}$grt_args
set count 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || ![wire_in_box $net $box]} continue
    odb::dbWire_destroy [$net getWire]
    incr count
}
utl::info FLW 960 "trial: $count trunk nets routed again"
global_route -end_incremental {*}$grt_args

set route_args [list -output_drc $::env(REPORTS_DIR)/trial_trunk_drc.rpt -verbose 1 \
    -droute_end_iter $::env(ECO_ROUTE_END_ITER)]
if {[info exists ::env(dbProcessNode)] && $::env(dbProcessNode) ne ""} {
    lappend route_args -db_process_node $::env(dbProcessNode)
}
if {[info exists ::env(VIA_IN_PIN_MIN_LAYER)] && $::env(VIA_IN_PIN_MIN_LAYER) ne ""} {
    lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[info exists ::env(VIA_IN_PIN_MAX_LAYER)] && $::env(VIA_IN_PIN_MAX_LAYER) ne ""} {
    lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/$::env(TRIAL_OUT)
orfs_write_sdc $::env(RESULTS_DIR)/[file rootname $::env(TRIAL_OUT)].sdc
