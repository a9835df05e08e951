# ============================================================================
# eco_route.tcl : detailed route of the read-back ECO
# ============================================================================
# Environment: ECO_PLACED (the placed database of eco_readback.tcl),
# ECO_FREE_PINS (a file of pins, one a line, whose nets lose their wires
# first), ECO_REPORT.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_PLACED) 5_4_readback_placed.sdc

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) a]
proc note {text} {
    puts $::report $text
    flush $::report
    utl::info FLW 990 $text
}

# Released nets whose pins lost their access points in an earlier attempt
set stream [open $::env(ECO_FREE_PINS) r]
set free_pins [split [string trim [read $stream]] \n]
close $stream
foreach pin $free_pins {
    if {$pin eq ""} continue
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 991 "Pin $pin of an earlier attempt is not in the database."
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    note "net [$net getName] of pin $pin loses its wires"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -verbose 1 -drc_report_iter_step 5]
if {[info exists ::env(dbProcessNode)] && $::env(dbProcessNode) ne ""} {
    lappend route_args -db_process_node $::env(dbProcessNode)
}
if {[info exists ::env(VIA_IN_PIN_MIN_LAYER)] && $::env(VIA_IN_PIN_MIN_LAYER) ne ""} {
    lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[info exists ::env(VIA_IN_PIN_MAX_LAYER)] && $::env(VIA_IN_PIN_MAX_LAYER) ne ""} {
    lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}

# A released pin that loses its access point stops the router (DRT-1231)
# before it writes anything. The pin goes to the list, and the session ends
# with code 3 for make to start the next attempt.
if {[catch {detailed_route {*}$route_args} message]} {
    set log_file [file join $::env(LOG_DIR) 5_5_readback_route.log]
    set text ""
    if {[file exists $log_file]} {
        set text [read [set stream [open $log_file r]]]
        close $stream
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![string match *DRT-1231* $message] || [llength $pins] == 0} {
        utl::error FLW 992 "Detailed route failed: $message"
    }
    set pin [lindex $pins end]
    set stream [open $::env(ECO_FREE_PINS) a]
    puts $stream $pin
    close $stream
    note "pin $pin had no access point"
    close $report
    exit 3
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_4_readback_routed.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_readback_routed.sdc
close $report
