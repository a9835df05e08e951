# ============================================================================
# eco_trunk.tcl : the ECO's route repaired against the released clock trunk
# ============================================================================
# Environment: ECO_TRUNK_IN and ECO_TRUNK_OUT (databases in RESULTS_DIR),
# ECO_TRUNK_REROUTE (nets to route again from scratch, one a line),
# ECO_TRUNK_VIEW (the procedures of trunk_view.tcl), ECO_TRUNK_VIEW_TYPE
# (FIXED or ROUTED, the view's first path), ECO_FREE_PINS (pins
# whose nets lose their wires first; the router's DRT-1231 adds to it),
# ECO_ROUTE_END_ITER, ECO_REPORT. The router's misses go to
# REPORTS_DIR/5_trunk_drc.rpt.
#
# R21's sign-off of the ECO found 34 routing violations, each between a net
# of the clock trunk's rule and another net: corner-spacing and end-of-line
# rules on M3 and M4 that the setup stage's router did not check against the
# trunk it held as special wires, spacing on M5 to a new net, and two
# spacing misses between trunk nets that earlier router sessions had routed
# again. Here:
#
# - the nets of ECO_TRUNK_REROUTE lose their wires and are routed again:
#   two trunk nets, with their rule and with guides along their old wires
#   (theirs went with the setup stage's hold), and the signal nets of the
#   corner-spacing places that no router session counted;
# - the router runs with every other routed trunk net at its true width as
#   a plain net (trunk_view.tcl, ECO_TRUNK_VIEW_TYPE), so that it checks the
#   other nets' rules against it and moves only those. No cell changes.
#
# A first version restored the released wires of all 212 trunk nets; seven
# of them, which the ECO had routed again, then lay across 275 pairs of
# nets that the ECO had routed since, in the rotator's crowded area, and the
# router stalled at 70 misses in its seventh round (R22). With the view's
# nets FIXED, the router routed to 0 misses but left 12 corner-spacing
# places on M3 and one on M4 that sign-off still found (R22); the view's
# nets are now ROUTED, and those places' signal nets are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_TRUNK_IN) [file rootname $::env(ECO_TRUNK_IN)].sdc
source $::env(ECO_TRUNK_VIEW)

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) a]
proc note {text} {
    puts $::report $text
    flush $::report
    utl::info FLW 960 $text
}

# A net that loses its wires here needs guides for the router, and the
# trunk's nets lost theirs in the setup stage's hold. Such a net gets guides along
# its old wires: every wire shape's box widened to the global-route cells
# it touches and one cell more on each side, on its layer, and every via's
# box so on both of its layers.
set gcell_x [[$block getGCellGrid] getGridX]
set gcell_y [[$block getGCellGrid] getGridY]
set step_x [expr {[lindex $gcell_x 1] - [lindex $gcell_x 0]}]
set step_y [expr {[lindex $gcell_y 1] - [lindex $gcell_y 0]}]
set die [$block getDieArea]
proc guide_box {box} {
    set x0 [expr {max([$::die xMin], (int(floor([$box xMin] / double($::step_x))) - 1) * $::step_x)}]
    set y0 [expr {max([$::die yMin], (int(floor([$box yMin] / double($::step_y))) - 1) * $::step_y)}]
    set x1 [expr {min([$::die xMax], (int(ceil([$box xMax] / double($::step_x))) + 1) * $::step_x)}]
    set y1 [expr {min([$::die yMax], (int(ceil([$box yMax] / double($::step_y))) + 1) * $::step_y)}]
    set rect [odb::Rect]
    $rect init $x0 $y0 $x1 $y1
    return $rect
}
proc wire_guides {net} {
    set count 0
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $item]} {
            set shape [$item cget -shape]
            set rect [guide_box [$shape getBox]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set bottom [$via getBottomLayer]
                set top [$via getTopLayer]
                odb::dbGuide_create $net $bottom $top $rect 0
                odb::dbGuide_create $net $top $top $rect 0
                incr count 2
            } else {
                set layer [$shape getTechLayer]
                odb::dbGuide_create $net $layer $layer $rect 0
                incr count
            }
        }
    }
    return $count
}

set reroute {}
set stream [open $::env(ECO_TRUNK_REROUTE) r]
foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend reroute $line }
}
close $stream
foreach name $reroute {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 961 "Net $name of the reroute list is not in the database."
    }
    if {[$net getWire] eq "NULL"} {
        utl::error FLW 962 "Net $name of the reroute list has no wires."
    }
    set guides [llength [$net getGuides]]
    set kind "its own guides"
    if {$guides == 0} {
        set guides [wire_guides $net]
        set kind "guides along its old wires"
    }
    odb::dbWire_destroy [$net getWire]
    set rule [expr {[$net getNonDefaultRule] eq "NULL" ? "" : " with its rule"}]
    note "net $name loses its wires and is routed again$rule, $guides $kind"
}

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
rb_view_trunks $block $::env(ECO_TRUNK_VIEW_TYPE)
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
set rewritten [rb_unview_trunks]
if {$rewritten ne ""} {
    note "trunk: the router rewrote the session wires of [llength $rewritten] trunk nets, whose own wires are kept: $rewritten"
}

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
