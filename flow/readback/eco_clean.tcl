# ============================================================================
# eco_clean.tcl : the ECO's nets with router misses, routed again
# ============================================================================
# Environment: ECO_CLEAN_IN and ECO_CLEAN_OUT (databases in RESULTS_DIR),
# ECO_CLEAN_DRC (the router's report of misses, read and written again),
# ECO_CLEAN_ROUND (a number for the log), ECO_CLEAN_DROP_RULE (1: the
# nets with misses lose their non-default rule), ECO_FREE_PINS (pins whose
# nets also lose their wires), ECO_ROUTE_END_ITER, ECO_REPORT.
#
# Each net named in a miss loses its wires and is routed again, and with
# ECO_CLEAN_DROP_RULE its non-default rule too, as the released top's own
# ECO did for the trunk net whose wide wire the router could not fit. A net
# that is routed again only because it is listed in ECO_FREE_PINS keeps its
# rule: in R20 that list named the register tree's root net, whose wires the
# router had left open, not too close. In
# R19 the misses were Rect Only at the joins of six clock nets' wide wires:
# routed again with the rule, 72 misses were left after three rounds;
# without it, 4. A released pin without an access point stops the
# router here as in eco_route.tcl (DRT-1231), and a net that the router
# leaves open stops its last step (DRT-0206): the pins, or the net as
# net:NAME, go to ECO_FREE_PINS and the session ends with code 3 for
# another attempt, which routes those nets from scratch.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_CLEAN_IN) [file rootname $::env(ECO_CLEAN_IN)].sdc

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) a]
proc note {text} {
    puts $::report $text
    flush $::report
    utl::info FLW 995 $text
}
set round $::env(ECO_CLEAN_ROUND)
set drc_file $::env(ECO_CLEAN_DRC)

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} {
        utl::error FLW 997 "Net $name of the router's report is not in the database."
    }
    return $net
}

set stream [open $drc_file r]
set text [read $stream]
close $stream
set markers [llength [regexp -all -inline {violation type:} $text]]
if {$markers == 0} {
    utl::error FLW 996 "The router's report names no miss; nothing to route again."
}
set nets [dict create]
set missed {}
foreach entry [lsort -unique [regexp -all -inline {net:\S+} $text]] {
    set net [find_net [string range $entry 4 end]]
    if {[$net getSigType] in {POWER GROUND}} {
        utl::error FLW 998 "A miss names supply net [$net getName], which the ECO does not route."
    }
    dict set nets [$net getName] $net
    lappend missed [$net getName]
}
note "clean round $round: $markers misses on [dict size $nets] nets"

set free_pins {}
set stream [open $::env(ECO_FREE_PINS) r]
foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend free_pins $line }
}
close $stream
foreach pin $free_pins {
    if {[string match net:* $pin]} {
        set net [find_net [string range $pin 4 end]]
        note "net [$net getName], which an earlier attempt left open, loses its wires"
        dict set nets [$net getName] $net
        continue
    }
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 999 "Pin $pin of an earlier attempt is not in the database."
    }
    set net [[$inst findITerm $pin_name] getNet]
    note "net [$net getName] of pin $pin loses its wires"
    dict set nets [$net getName] $net
}

set grt_args {-congestion_iterations 5 -critical_nets_percentage 0}
global_route -start_incremental {*}$grt_args
dict for {name net} $nets {
    if {$::env(ECO_CLEAN_DROP_RULE) && $name in $missed && [$net getNonDefaultRule] ne "NULL"} {
        note "net $name loses its non-default rule [[$net getNonDefaultRule] getName]"
        $net setNonDefaultRule NULL
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    note "net $name loses its wires"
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
set log_file [file join $::env(LOG_DIR) 5_5_readback_clean_$round.log]
set log_start [file size $log_file]
if {[catch {detailed_route {*}$route_args} message]} {
    set stream [open $log_file r]
    seek $stream $log_start
    set text [read $stream]
    close $stream
    set found {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        if {$pin ni $free_pins && $pin ni $found} { lappend found $pin }
    }
    foreach {match name} [regexp -all -inline {checkConnectivity break, net (\S+)} $text] {
        if {"net:$name" ni $free_pins && "net:$name" ni $found} { lappend found "net:$name" }
    }
    if {!([string match *DRT-1231* $message] || [string match *DRT-0206* $message]) || [llength $found] == 0} {
        utl::error FLW 994 "Detailed route failed: $message"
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
set left "unknown (no report)"
if {[file exists $drc_file]} {
    set stream [open $drc_file r]
    set left [llength [regexp -all -inline {violation type:} [read $stream]]]
    close $stream
}
note "clean round $round: $left misses left"

global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_CLEAN_OUT)
orfs_write_sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_CLEAN_OUT)].sdc
close $report
