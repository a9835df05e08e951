# ============================================================================
# trunk_view.tcl : the clock trunk as a plain net at its true width while
#                  the ECO's trunk stage routes
# ============================================================================
# Sourced by eco_trunk.tcl. The router reads a routed net's wires at the
# layers' default width whatever the net's rule, so it takes the trunk's
# 120 nm M5 and 160 nm M6 and M7 wires for 24 nm ones. The setup stage holds
# the trunk as special wires (hold_trunks.tcl), which gives the router the
# true width but leaves the corner-spacing and end-of-line rules on M3 and
# M4 unchecked between the held wires and the router's own: R21's sign-off
# found 30 such places and 4 spacing misses on M5 and M6 there.
#
# rb_view_trunks TYPE, before detailed_route: every routed net with a
# non-default rule stays a plain net, and gets for the session a wire that
# starts with one patch (a rectangle of the net's own) for each of its
# shapes that is wider than the layer's default, then its own paths. The
# router reads a patch at its true size. The first path's TYPE decides how
# the router takes the net:
#
# - FIXED: the router never rips the net up. R22 found that its rounds then
#   leave the corner-spacing rule on M3 and M4 between the fixed net and
#   the others unchecked (12 of R21's places stayed at sign-off).
# - ROUTED: the net is checked as any other. The trunk's nets have no
#   global-route guides (the setup stage's hold cleared them), and the
#   router rips up no net without guides in its repair rounds, nor a net
#   with wires in its first three; its 17th and 23rd rounds would, and the
#   stage ends before them.
#
# The net's own wire is detached for the session.
# rb_unview_trunks, after detailed_route: each session wire is compared,
# shape by shape, with what it was before the router, and deleted; the
# net's own wire is attached again in every case, and the nets whose
# session wire the router rewrote are returned. R23's router rewrote one
# (clock_part_repeater_3_net, whose released pin stubs are at the default
# width: the router writes a net of the rule at the rule's width); if it
# had moved a net, sign-off's routing check finds the other nets' wires
# where the kept wire is.

# The shapes of a wire as a sorted list of {layer box} and {via name x y}.
proc rb_wire_shapes {wire} {
    set shapes {}
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set xy [odb::dbShape_getViaXY $shape]
                lappend shapes [list via [$via getName] {*}$xy]
            } else {
                set box [$shape getBox]
                lappend shapes [list [[$shape getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}

proc rb_view_trunks {block type} {
    if {$type ni {FIXED ROUTED}} {
        utl::error FLW 974 "Trunk view type $type is neither FIXED nor ROUTED."
    }
    set ::rb_viewed {}
    set patches 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set wide {}
        set first {}
        set itr [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set item [odb::dbWirePathShape]
        $itr begin $wire
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $item]} {
                set shape [$item cget -shape]
                if {[$shape isVia]} continue
                set layer [$shape getTechLayer]
                set box [$shape getBox]
                set rect [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {$first eq ""} { set first $rect }
                set width [expr {min([$box dx], [$box dy])}]
                if {$width > [$layer getWidth]} { lappend wide $rect }
            }
        }
        if {$first eq ""} {
            utl::error FLW 970 "Net [$net getName] has a wire without wire shapes; the trunk cannot be viewed."
        }
        # A net without a wide shape still gets a first path of the type:
        # a patch over one of its own wires.
        if {$wide eq ""} { set wide [list $first] }
        $wire detach
        set session [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $session
        foreach rect $wide {
            lassign $rect layer x0 y0 x1 y1
            set cx [expr {($x0 + $x1) / 2}]
            set cy [expr {($y0 + $y1) / 2}]
            $encoder newPath $layer $type
            $encoder addPoint $cx $cy
            $encoder addRect [expr {$x0 - $cx}] [expr {$y0 - $cy}] [expr {$x1 - $cx}] [expr {$y1 - $cy}]
            incr patches
        }
        $encoder end
        $session append $wire
        lappend ::rb_viewed [list $net $wire $session [rb_wire_shapes $session]]
    }
    utl::info FLW 971 "trunk viewed: [llength $::rb_viewed] nets with a non-default rule, first path $type, $patches patches at true width"
    return [llength $::rb_viewed]
}

proc rb_unview_trunks {} {
    set changed {}
    foreach viewed $::rb_viewed {
        lassign $viewed net wire session shapes
        set now [$net getWire]
        if {$now eq "NULL" || [rb_wire_shapes $now] ne $shapes} {
            lappend changed [$net getName]
        }
        if {$now ne "NULL"} { odb::dbWire_destroy $now }
        $wire attach $net
    }
    set count [llength $::rb_viewed]
    set ::rb_viewed {}
    if {$changed ne ""} {
        utl::warn FLW 972 "The router rewrote [llength $changed] trunk nets of the view; their own wires are kept: [lrange $changed 0 9]"
    }
    utl::info FLW 973 "trunk unviewed: $count nets get their own wires back, [llength $changed] of them rewritten by the router"
    return $changed
}
