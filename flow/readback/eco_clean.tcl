# ============================================================================
# eco_clean.tcl : the ECO's nets with router misses, routed again
# ============================================================================
# Environment: ECO_CLEAN_ROUND (1 or 2), ECO_REPORT. Reads the routed
# database of eco_route.tcl and the router's report of its misses
# (REPORTS_DIR/5_route_drc.rpt). Each net named in a miss loses its wires
# and is routed again; in the second round a net that still has a miss also
# loses its non-default rule, as the released top's own ECO did for the
# trunk net whose wide wire the router could not fit. The report is written
# again, and the database replaces the routed one.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_readback_routed.odb 5_4_readback_routed.sdc

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) a]
proc note {text} {
    puts $::report $text
    flush $::report
    utl::info FLW 995 $text
}
set round $::env(ECO_CLEAN_ROUND)
set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt

set stream [open $drc_file r]
set text [read $stream]
close $stream
set markers [regexp -all -inline {violation type:} $text]
set names [lsort -unique [regexp -all -inline {net:\S+} $text]]
if {[llength $markers] == 0} {
    utl::error FLW 996 "The router's report names no miss; nothing to route again."
}

set nets {}
foreach entry $names {
    set name [string range $entry 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} {
        utl::error FLW 997 "Net $name of the router's report is not in the database."
    }
    if {[$net getSigType] in {POWER GROUND}} {
        utl::error FLW 998 "A miss names supply net $name, which the ECO does not route."
    }
    lappend nets $net
}
note "clean round $round: [llength $markers] misses on [llength $nets] nets"

set grt_args {-congestion_iterations 5 -critical_nets_percentage 0}
global_route -start_incremental {*}$grt_args
foreach net $nets {
    if {$round >= 2 && [$net getNonDefaultRule] ne "NULL"} {
        note "net [$net getName] loses its non-default rule [[$net getNonDefaultRule] getName]"
        $net setNonDefaultRule NULL
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    note "net [$net getName] loses its wires"
}
global_route -end_incremental {*}$grt_args

set route_args [list -output_drc $drc_file -verbose 1 -droute_end_iter $::env(ECO_ROUTE_END_ITER)]
if {[info exists ::env(dbProcessNode)] && $::env(dbProcessNode) ne ""} {
    lappend route_args -db_process_node $::env(dbProcessNode)
}
if {[info exists ::env(VIA_IN_PIN_MIN_LAYER)] && $::env(VIA_IN_PIN_MIN_LAYER) ne ""} {
    lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[info exists ::env(VIA_IN_PIN_MAX_LAYER)] && $::env(VIA_IN_PIN_MAX_LAYER) ne ""} {
    lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
file delete $drc_file
detailed_route {*}$route_args
set left "unknown (no report)"
if {[file exists $drc_file]} {
    set stream [open $drc_file r]
    set left [llength [regexp -all -inline {violation type:} [read $stream]]]
    close $stream
}
note "clean round $round: $left misses left"

global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_4_readback_routed.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_readback_routed.sdc
close $report
