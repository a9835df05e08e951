# ============================================================================
# eco_route.tcl : detailed route of the read-back ECO
# ============================================================================
# Environment: ECO_PLACED (the placed database of eco_readback.tcl),
# ECO_ROUTE_END_ITER (the last round of the router),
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
set free_pins {}
foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend free_pins $line }
}
close $stream
foreach pin $free_pins {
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

# The rounds end at ECO_ROUTE_END_ITER. The last misses of R18 (Rect Only
# on the joins of four clock nets' wide wires) stayed from round 8 on while
# each round took minutes; eco_clean.tcl routes the nets that still have
# misses again in a session of their own.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -verbose 1 -drc_report_iter_step 5 -droute_end_iter $::env(ECO_ROUTE_END_ITER)]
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
# before it writes anything. Every such pin that the router named goes to
# the list, and the session ends with code 3 for make to start the next
# attempt.
if {[catch {detailed_route {*}$route_args} message]} {
    set log_file [file join $::env(LOG_DIR) 5_5_readback_route.log]
    set text ""
    if {[file exists $log_file]} {
        set text [read [set stream [open $log_file r]]]
        close $stream
    }
    set found {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        if {$pin ni $free_pins && $pin ni $found} { lappend found $pin }
    }
    if {![string match *DRT-1231* $message] || [llength $found] == 0} {
        utl::error FLW 992 "Detailed route failed: $message"
    }
    set stream [open $::env(ECO_FREE_PINS) a]
    foreach pin $found {
        puts $stream $pin
        note "pin $pin had no access point"
    }
    close $stream
    close $report
    exit 3
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_4_readback_routed.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_readback_routed.sdc
close $report
