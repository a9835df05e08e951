# ============================================================================
# hold_trunks.tcl : the released clock trunk held at its true width while
#                   the ECO's router runs
# ============================================================================
# Sourced by the ECO's routing stages. The released clock trunk's nets carry
# the non-default rule clock_trunk (120 nm on M5, 160 nm on M6 and M7). When
# the router starts from a routed database, it reads those nets' wires at the
# layers' default width, so it routes new wires 24 nm from the trunk's edge
# where the spacing table asks for 72 nm (R20: 1,209 routing violations at
# sign-off, none in the router's own report). As special wires, the same
# shapes are read at their true width (a check on R20's second final
# database found the trunk net's misses only so).
#
# rb_hold_trunks, before detailed_route: every net with a non-default rule
# that still has its wires becomes special for the session, with a copy of
# all its shapes (wires, vias and patches, as the database computes them
# from the rule) as special wires, and loses its global-route guides. The
# router then neither moves nor reroutes it.
# rb_release_trunks, after detailed_route: the copies are deleted and the
# nets are plain nets again, with their own wires, detached during the
# session, attached again as they were.

proc rb_hold_trunks {block} {
    set ::rb_held {}
    set shapes 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        if {[llength [$net getSWires]] != 0} {
            utl::error FLW 981 "Net [$net getName] already has special wires; the trunk cannot be held."
        }
        set swire [odb::dbSWire_create $net ROUTED]
        set itr [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set item [odb::dbWirePathShape]
        $itr begin $wire
        set count 0
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $item]} {
                set shape [$item cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    if {$via eq "NULL"} {
                        utl::error FLW 982 "A via of net [$net getName] has no definition."
                    }
                    set xy [odb::dbShape_getViaXY $shape]
                    odb::dbSBox_create $swire $via [lindex $xy 0] [lindex $xy 1] NONE
                } else {
                    set box [$shape getBox]
                    odb::dbSBox_create $swire [$shape getTechLayer] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                }
                incr count
            }
        }
        if {$count == 0} {
            utl::error FLW 983 "Net [$net getName] has a wire without shapes."
        }
        incr shapes $count
        # The router stops on a special net that has global-route guides
        # (DRT-0218); a held net is not routed, so its guides go. Its own
        # wire is detached from it for the session: R21's first attempt
        # found one held net's wire deleted by the router.
        $net clearGuides
        $wire detach
        $net setSpecial
        lappend ::rb_held [list $net $wire]
    }
    utl::info FLW 984 "trunk held: [llength $::rb_held] nets with a non-default rule, $shapes shapes as special wires"
    return [llength $::rb_held]
}

proc rb_release_trunks {} {
    set replaced 0
    foreach held $::rb_held {
        lassign $held net wire
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr replaced
        }
        $wire attach $net
    }
    utl::info FLW 986 "trunk released: [llength $::rb_held] nets get their own wires back ($replaced had a wire of the router's, deleted)"
    set ::rb_held {}
}

# rb_restore_wires: nets whose wires an earlier ECO session changed only in
# width get their released wires back, path by path, from the Tcl data that
# restore_wires.py wrote from the released top's DEF. R20's case is
# clock_part_repeater_3_net, the partitions' clock between u_part2 and
# u_part3: a router session wrote its four short pin stubs (DEF TAPER, at
# the layer's default width) at the rule's 160 nm, which ran them into the
# partitions' blockage (sign-off's routing: Short and Rect Only on M6).
proc rb_restore_wires {block data_file} {
    set tech [ord::get_db_tech]
    set ::rb_restore [dict create]
    source $data_file
    dict for {name paths} $::rb_restore {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 987 "Net $name of the released wires is not in the database."
        }
        set rule [$net getNonDefaultRule]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        foreach path $paths {
            lassign $path layer_name taper points via_name rect
            set layer [$tech findLayer $layer_name]
            if {$layer eq "NULL"} { utl::error FLW 988 "Layer $layer_name of net $name is not in the technology." }
            set layer_rule NULL
            if {!$taper && $rule ne "NULL"} { set layer_rule [$rule getLayerRule $layer] }
            if {$layer_rule eq "NULL"} {
                $encoder newPath $layer ROUTED
            } else {
                $encoder newPath $layer ROUTED $layer_rule
            }
            foreach point $points {
                if {[llength $point] == 3} {
                    $encoder addPoint [lindex $point 0] [lindex $point 1] [lindex $point 2]
                } else {
                    $encoder addPoint [lindex $point 0] [lindex $point 1]
                }
            }
            if {$via_name ne ""} {
                set via [$tech findVia $via_name]
                if {$via ne "NULL"} {
                    $encoder addTechVia $via
                } else {
                    set via [$block findVia $via_name]
                    if {$via eq "NULL"} { utl::error FLW 989 "Via $via_name of net $name is not in the database." }
                    $encoder addVia $via
                }
            }
            if {$rect ne ""} { $encoder addRect {*}$rect }
        }
        $encoder end
        utl::info FLW 980 "net $name: released wires restored, [llength $paths] paths"
    }
}
