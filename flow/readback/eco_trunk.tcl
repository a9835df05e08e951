# ============================================================================
# eco_trunk.tcl : the ECO's route repaired against the released clock trunk
# ============================================================================
# Environment: ECO_TRUNK_IN and ECO_TRUNK_OUT (databases in RESULTS_DIR),
# ECO_RESTORE_TCL (released wires of every routed net with a non-default
# rule, from trunk_nets.py and restore_wires.py), ECO_HOLD_TRUNKS (the
# procedures of hold_trunks.tcl, for rb_restore_wires), ECO_TRUNK_VIEW (the
# procedures of trunk_view.tcl), ECO_FREE_PINS (pins whose nets lose their
# wires first; the router's DRT-1231 adds to it), ECO_ROUTE_END_ITER,
# ECO_REPORT. The router's misses go to REPORTS_DIR/5_trunk_drc.rpt.
#
# R21's sign-off of the ECO found 34 routing violations, each between a net
# of the clock trunk's rule and another net: corner spacing and end-of-line
# rules on M3 and M4 that the setup stage's router did not check against the
# trunk it held as special wires, spacing on M5 to a new net, and two
# spacing misses between trunk nets that earlier router sessions had routed
# again. Here:
#
# - every routed net with the trunk's rule gets its released wires back
#   (the trunk's nets have the released pins and cells), and its rule where
#   an earlier clean-up session dropped it: the trunk is the release's, which
#   sign-off passed;
# - the router runs with the trunk fixed at its true width as a plain net
#   (trunk_view.tcl), so that it checks every rule of the other nets against
#   it and moves only those. No cell changes, and no net loses its wires
#   here but those of ECO_FREE_PINS.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_TRUNK_IN) [file rootname $::env(ECO_TRUNK_IN)].sdc
source $::env(ECO_HOLD_TRUNKS)
source $::env(ECO_TRUNK_VIEW)

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) a]
proc note {text} {
    puts $::report $text
    flush $::report
    utl::info FLW 960 $text
}

# The trunk's rule back on nets that lost it. The block has one
# non-default rule, the trunk's.
set rules [$block getNonDefaultRules]
if {[llength $rules] != 1} {
    utl::error FLW 961 "The block has [llength $rules] non-default rules; the trunk stage expects the trunk's alone."
}
set rule [lindex $rules 0]
set ::rb_restore [dict create]
source $::env(ECO_RESTORE_TCL)
set regained 0
dict for {name paths} $::rb_restore {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 962 "Net $name of the released trunk is not in the database."
    }
    if {[$net getNonDefaultRule] eq "NULL"} {
        $net setNonDefaultRule $rule
        note "net $name gets the rule [$rule getName] back"
        incr regained
    }
}
rb_restore_wires $block $::env(ECO_RESTORE_TCL)
note "trunk: [dict size $::rb_restore] nets with the released wires, $regained of them with the rule back"

# Released pins that lost their access point in an earlier attempt of this
# stage (DRT-1231): their nets lose their wires.
set free_pins {}
set stream [open $::env(ECO_FREE_PINS) r]
foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend free_pins $line }
}
close $stream
foreach pin $free_pins {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 963 "Pin $pin of an earlier attempt is not in the database."
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {[$net getNonDefaultRule] ne "NULL"} {
        utl::error FLW 964 "Pin $pin is on the trunk net [$net getName], which this stage keeps."
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    note "net [$net getName] of pin $pin loses its wires"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_trunk_drc.rpt -verbose 1 \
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

# A released pin that loses its access point stops the router (DRT-1231)
# before it writes anything: the pins it named go to ECO_FREE_PINS and the
# session ends with code 3 for make to start the next attempt.
rb_view_trunks $block
set log_file [file join $::env(LOG_DIR) 5_6_readback_trunk.log]
set log_start [expr {[file exists $log_file] ? [file size $log_file] : 0}]
if {[catch {detailed_route {*}$route_args} message]} {
    set text ""
    if {[file exists $log_file]} {
        set stream [open $log_file r]
        seek $stream $log_start
        set text [read $stream]
        close $stream
    }
    set found {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        if {$pin ni $free_pins && $pin ni $found} { lappend found $pin }
    }
    if {![string match *DRT-1231* $message] || [llength $found] == 0} {
        utl::error FLW 965 "Detailed route failed: $message"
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
rb_unview_trunks

# Every signal net with two pins or more must have wires: the router does
# not count a net it never routed as a miss.
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} {
    utl::error FLW 966 "[llength $unrouted] nets have no wires after routing: [lrange $unrouted 0 9]"
}
set misses [regexp -all {violation type} [read [set stream [open $::env(REPORTS_DIR)/5_trunk_drc.rpt r]]]]
close $stream
note "trunk: the router ended with $misses misses"

check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TRUNK_OUT)
orfs_write_sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_TRUNK_OUT)].sdc
close $report
