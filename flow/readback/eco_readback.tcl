# ============================================================================
# eco_readback.tcl : functional ECO of the released top
# ============================================================================
# Environment: ECO_PRE_ODB and ECO_PRE_SDC (in RESULTS_DIR), ECO_PATCH (the
# cones that cone_patch.py found), ECO_SPEF (the released route's
# extraction), ECO_REPORT, ECO_SCAN_NEIGHBOUR (the register that a new
# register is chained in front of), ECO_PLACE_DENSITY. The placed database
# goes to eco_route.tcl, which routes it in a session of its own.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_PRE_ODB) $::env(ECO_PRE_SDC)

set block [ord::get_db_block]
set db    [ord::get_db]
set report [open $::env(ECO_REPORT) w]
proc note {text} {
    puts $::report $text
    flush $::report
    utl::info FLW 970 $text
}

set ::clock_tree_built 1
read_sdc $::env(ECO_FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# A trial on a globally routed database has no extraction (ECO_SPEF empty)
# and takes the router's estimate throughout.
proc read_extraction {} {
    if {$::env(ECO_SPEF) eq ""} {
        return
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
}

proc state {tag} {
    foreach corner {slow fast} {
        set setup [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e12}]
        set hold  [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}]
        note [format "%s %s: setup %.1f ps, hold %.1f ps" $tag $corner $setup $hold]
    }
    note [format "%s: %d slew, %d capacitance violations" $tag \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

if {$::env(ECO_SPEF) eq ""} {
    estimate_parasitics -global_routing
}
read_extraction
state before

# ============================================================================
# Snapshot of the released database
# ============================================================================
proc inst_key {inst} {
    set box [$inst getBBox]
    return [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set insts_before [dict create]
foreach inst [$block getInsts] {
    dict set insts_before [$inst getName] [inst_key $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets_before [$net getName] [net_pins $net]
}

# Names as the netlist gives them, without the database's escapes
set by_path [dict create]
set by_register [dict create]
foreach inst [$block getInsts] {
    set path [string map {\\ {}} [$inst getName]]
    dict set by_path $path $inst
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set by_register [regsub {\$_[A-Z0-9_]+_$} $path {}] $inst
    }
}

# Fillers and decaps go, as before the released route. The decaps of the
# release were placed after its route (FILL_CELLS holds the RVT decaps), and
# left in place they took the access points of released pins beside them
# (DRT-1231 in the trials, at u_relay_south/east_llr[116] among others).
remove_fillers

# Every cell of the release keeps its place. The status changes before the
# incremental global route starts, which would otherwise mark every net.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
    }
}

set grt_args {-congestion_iterations 5 -critical_nets_percentage 0}
global_route -start_incremental {*}$grt_args

# ============================================================================
# Patch
# ============================================================================
source $::env(ECO_PATCH)

proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 971 "Cell $name of the patch is not loaded."
    }
    return $master
}

proc db_name {path} {
    return [string map {[ \\[ ] \\]} $path]
}

set new_nets [dict create]
set new_insts {}
set tie_count 0

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# An endpoint that reuses a released input takes the net of an input of
# that function, as the released route left it. Endpoints that can swap
# nets with each other are paired first, nearest pairs first, so that no
# released net loses its last load and no released cell is swept; the rest
# take the nearest such input.
proc point_pin {point} {
    lassign $point kind name pin
    return [[dict get $::by_register $name] findITerm $pin]
}
proc pin_distance {a b} {
    lassign [pin_xy $a] ax ay
    lassign [pin_xy $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set reuse_sources [dict create]
foreach endpoint $patch_endpoints {
    lassign $endpoint point spec
    if {[lindex $spec 0] eq "reuse"} {
        dict set reuse_sources $point [lindex $spec 1]
    }
}
set swaps {}
dict for {point sources} $reuse_sources {
    foreach source $sources {
        if {[string compare $point $source] < 0 && [dict exists $reuse_sources $source] &&
            $point in [dict get $reuse_sources $source]} {
            lappend swaps [list [pin_distance [point_pin $point] [point_pin $source]] $point $source]
        }
    }
}
set reuse_nets [dict create]
set reuse_from [dict create]
foreach swap [lsort -real -index 0 $swaps] {
    lassign $swap distance point source
    if {[dict exists $reuse_from $point] || [dict exists $reuse_from $source]} continue
    dict set reuse_from $point [list $source $distance]
    dict set reuse_from $source [list $point $distance]
}
dict for {point sources} $reuse_sources {
    if {![dict exists $reuse_from $point]} {
        set best ""
        foreach source $sources {
            set distance [pin_distance [point_pin $point] [point_pin $source]]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $source $distance]
            }
        }
        dict set reuse_from $point $best
    }
}
set swapped 0
dict for {point entry} $reuse_from {
    lassign $entry source distance
    set net [[point_pin $source] getNet]
    dict set reuse_nets $point $net
    if {[dict exists $reuse_from $source] && [lindex [dict get $reuse_from $source] 0] eq $point} { incr swapped }
    note [format "reuse %s takes the net %s of %s, %.1f um away" [lindex $point 1] [$net getName] \
        [lindex $source 1] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}
note "[dict size $reuse_nets] endpoints take released nets, $swapped of them by swapping with another"

proc resolve {spec} {
    lassign $spec kind name pin index
    switch -- $kind {
        new {
            if {![dict exists $::new_nets $name]} {
                dict set ::new_nets $name [odb::dbNet_create $::block $name]
            }
            return [dict get $::new_nets $name]
        }
        register {
            if {![dict exists $::by_register $name]} {
                utl::error FLW 972 "The patch reads register $name, which the database does not have."
            }
            set iterm [[dict get $::by_register $name] findITerm $pin]
        }
        block {
            if {![dict exists $::by_path $name]} {
                utl::error FLW 973 "The patch reads $name, which the database does not have."
            }
            set inst [dict get $::by_path $name]
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { set iterm [$inst findITerm "$pin\[$index\]"] }
        }
        port {
            set bterm [$::block findBTerm $name]
            if {$bterm eq "NULL"} {
                utl::error FLW 974 "The patch reads port $name, which the database does not have."
            }
            return [$bterm getNet]
        }
        const {
            set master [expr {$name eq "1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
            set output [expr {$name eq "1" ? "H" : "L"}]
            set tie [odb::dbInst_create $::block [find_master $master] "rb_tie_[incr ::tie_count]"]
            lappend ::new_insts $tie
            set net [odb::dbNet_create $::block "rb_tie_net_$::tie_count"]
            [$tie findITerm $output] connect $net
            return $net
        }
        default {
            utl::error FLW 975 "The patch has an input '$spec' that no cell drives."
        }
    }
    if {$iterm eq "NULL"} {
        utl::error FLW 976 "The patch names pin $pin of $name, which the database does not have."
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "rb_open_[string map {/ _ [ _ ] _ \\ {}} $name]_$pin"]
        $iterm connect $net
    }
    return $net
}

# An output port that the patch drives takes the new driver on its own net,
# and loses its old driver.
set old_nets {}
foreach endpoint $patch_endpoints {
    lassign $endpoint point spec
    lassign $point kind name
    if {$kind ne "port" || [lindex $spec 0] ne "new"} continue
    set net [[$block findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
            set driver_net [odb::dbNet_create $block "rb_cut_[llength $old_nets]"]
            $iterm connect $driver_net
            lappend old_nets $driver_net
        }
    }
    dict set new_nets [lindex $spec 1] $net
}

# New gates
foreach cell $patch_cells {
    lassign $cell path master pins
    set inst [odb::dbInst_create $block [find_master $master] [db_name [file dirname $path]/rb_[file tail $path]]]
    lappend new_insts $inst
    foreach pair $pins {
        lassign $pair pin spec
        [$inst findITerm $pin] connect [resolve $spec]
    }
}

# New registers: the scan flip-flop of the released netlist's kind, clocked
# and enabled like the neighbour, and chained in front of it.
set neighbour_name $::env(ECO_SCAN_NEIGHBOUR)
set neighbour [dict get $by_register $neighbour_name]
foreach register $patch_registers {
    lassign $register name path master pins
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
        utl::error FLW 977 "New register $name is a $master, which has no scan twin."
    }
    set inst [odb::dbInst_create $block [find_master SDFH${drive}_ASAP7_75t_$flavour] [db_name $path]]
    lappend new_insts $inst
    foreach pair $pins {
        lassign $pair pin spec
        if {$pin eq "CLK"} continue
        [$inst findITerm $pin] connect [resolve $spec]
    }
    [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    set chain_net [[$neighbour findITerm SI] getNet]
    [$neighbour findITerm SI] disconnect
    [$inst findITerm SI] connect $chain_net
    [$neighbour findITerm SI] connect [[$inst findITerm QN] getNet]
    note "new register $name ([[$inst getMaster] getName]) clocked from [[[$inst findITerm CLK] getNet] getName], chained in front of $neighbour_name"
    dict set by_register $name $inst
}

# Rewired endpoints
foreach endpoint $patch_endpoints {
    lassign $endpoint point spec
    lassign $point kind name pin
    if {$kind eq "port"} {
        if {[lindex $spec 0] ne "new"} {
            utl::error FLW 978 "Output $name would be driven straight from '$spec', which the ECO does not handle."
        }
        continue
    }
    if {$kind ne "register"} {
        utl::error FLW 979 "Endpoint '$point' is not a register or an output, which the ECO does not handle."
    }
    set iterm [[dict get $by_register $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    if {[lindex $spec 0] eq "reuse"} {
        $iterm connect [dict get $reuse_nets $point]
    } else {
        $iterm connect [resolve $spec]
    }
    if {$old ne "NULL"} { lappend old_nets $old }
}
note "[llength $patch_cells] gates and [llength $patch_registers] registers of the patch, $tie_count tie cells, [llength $patch_endpoints] endpoints rewired ([dict size $reuse_nets] of them to released nets)"

# ============================================================================
# Sweep
# ============================================================================
# Gates that no longer drive anything go, back through their inputs, and so
# do the nets left without pins. Registers, clock gates and blocks stay.
proc has_loads {net} {
    if {[llength [$net getBTerms]] > 0} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { return 1 }
    }
    return 0
}

# The work list holds names, since a net may be reached twice and its
# handle dies with it.
set removed {}
set work {}
foreach net $old_nets { lappend work [$net getName] }
while {[llength $work] > 0} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [has_loads $net]} continue
    set drivers {}
    foreach iterm [$net getITerms] {
        lappend drivers [[$iterm getInst] getName]
    }
    foreach name [lsort -unique $drivers] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG|TAP)} $master] || [[$inst getMaster] isBlock]} continue
        set live 0
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [has_loads [$output getNet]]} { set live 1 }
        }
        if {$live} continue
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend work [[$input getNet] getName] }
        }
        lappend removed "$name $master"
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
foreach entry $removed { note "removed $entry" }
note "[llength $removed] cells removed"

# ============================================================================
# Placement of the new cells
# ============================================================================
# Each new cell starts at the mean place of the cells it connects to, found
# by relaxation from the released cells, and is then legalized into free
# sites of the region that holds it. Released cells stay FIRM.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set is_new [dict create]
foreach inst $new_insts { dict set is_new $inst 1 }
set place [dict create]
set anchor_x 0.0
set anchor_y 0.0
lassign [centre $neighbour] anchor_x anchor_y
foreach inst $new_insts { dict set place $inst [list $anchor_x $anchor_y] }
for {set round 0} {$round < 30} {incr round} {
    set next [dict create]
    foreach inst $new_insts {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                if {[dict exists $is_new $peer]} {
                    lassign [dict get $place $peer] x y
                } else {
                    lassign [centre $peer] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count > 0} {
            dict set next $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        } else {
            dict set next $inst [dict get $place $inst]
        }
    }
    set place $next
}

set boxes {}
foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
}
set joined 0
foreach inst $new_insts {
    lassign [dict get $place $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    foreach region_box $boxes {
        lassign $region_box x0 y0 x1 y1 group
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            $group addInst $inst
            incr joined
            break
        }
    }
}
note "[llength $new_insts] new cells placed, $joined of them in one of [llength $boxes] spine regions"

# The new cells may be held to a fence (ECO_FENCE: x0 y0 x1 y1 in um, empty
# for none): the region joins them in a group, each starts at its relaxed
# place clamped into the fence, and the global placer spreads them inside
# it. The fence and its group go again once the new cells are legal, and
# the final database holds no region.
set fence_region NULL
set fence_group NULL
if {[info exists ::env(ECO_FENCE)] && [string trim $::env(ECO_FENCE)] ne ""} {
    lassign [lmap value $::env(ECO_FENCE) {ord::microns_to_dbu $value}] fx0 fy0 fx1 fy1
    set fence_region [odb::dbRegion_create $block rb_fence]
    $fence_region setRegionType INCLUSIVE
    odb::dbBox_create $fence_region $fx0 $fy0 $fx1 $fy1
    set fence_group [odb::dbGroup_create $fence_region rb_fence]
    foreach inst $new_insts {
        $fence_group addInst $inst
        set box [$inst getBBox]
        set x [expr {min(max([$box xMin], $fx0), $fx1 - [$box getDX])}]
        set y [expr {min(max([$box yMin], $fy0), $fy1 - [$box getDY])}]
        $inst setLocation $x $y
    }
    note "fence $::env(ECO_FENCE) um holds the [llength $new_insts] new cells"
}
proc drop_fence {} {
    if {$::fence_group ne "NULL"} {
        set outside 0
        set region_box [lindex [$::fence_region getBoundaries] 0]
        foreach inst [$::fence_group getInsts] {
            set box [$inst getBBox]
            if {[$box xMin] < [$region_box xMin] || [$box xMax] > [$region_box xMax] ||
                [$box yMin] < [$region_box yMin] || [$box yMax] > [$region_box yMax]} {
                incr outside
            }
            $::fence_group removeInst $inst
        }
        odb::dbGroup_destroy $::fence_group
        odb::dbRegion_destroy $::fence_region
        set ::fence_group NULL
        set ::fence_region NULL
        note "fence removed, $outside new cells outside it"
    }
}

# New cells keep a site clear on each side of them. Abutting a released cell,
# a new cell's pins can take the access points that the released routes
# use (DRT-1231 in the trial on the released route).
proc pad_new_cells {} {
    set names {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::insts_before $name] && ![string match {*\[*} $name]} {
            lappend names $name
        }
    }
    set_placement_padding -instances [get_cells $names] -left 1 -right 1
    return [llength $names]
}

# The relaxation gathers the new cells at the mean of their registers, far
# denser than the router can wire (28,987 violations after the first round in
# the trial). The global placer spreads them from there, with every released
# cell fixed, before legalization.
global_connect
global_placement -skip_initial_place -skip_io -density $::env(ECO_PLACE_DENSITY) -pad_left 1 -pad_right 1
note "[pad_new_cells] new cells padded"
detailed_placement
check_placement -verbose

# ============================================================================
# Buffers on the new branches of released nets
# ============================================================================
# A released net that the new cells read keeps its released loads and route,
# and a buffer beside its driver takes the new loads. Left on the net, the
# branch to the fence lengthened the table registers' outputs beyond their
# slew limit, out of the repairs' reach, since released nets are kept. The
# new register's clock, scan enable and scan input join their nets as any
# register of the chain does.
estimate_parasitics -placement
set branch_count 0
foreach net [$block getNets] {
    if {![dict exists $nets_before [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {![dict exists $insts_before [[$iterm getInst] getName]] &&
                  [[$iterm getMTerm] getName] ni {CLK SE SI}} {
            lappend loads [sta::find_pin [$iterm getName]]
        }
    }
    if {$driver eq "NULL" || ![llength $loads] || ![dict exists $insts_before [[$driver getInst] getName]]} continue
    lassign [pin_xy $driver] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name rb_branch_$branch_count -net_name rb_branch_net_$branch_count
    incr branch_count
}
note "$branch_count released nets give their new loads to a buffer beside the driver"

# ============================================================================
# Repair of the new logic
# ============================================================================
# New nets take the placement's estimate, and the released nets keep the
# released route's extraction, read again after it.
estimate_parasitics -placement
read_extraction
state patched

# Cells and nets of the release keep their size, function and loads: the
# repairs may only size and buffer the new cells and nets. The rewired
# registers and the scan neighbour stay free, so that hold buffers can go in
# front of their pins, and so do the nets of rewired outputs. None of them
# can be resized, since every scan flip-flop is barred from use.
set free [dict create [$neighbour getName] 1]
set free_nets [dict create]
foreach endpoint $patch_endpoints {
    lassign [lindex $endpoint 0] kind name
    if {$kind eq "register"} {
        dict set free [[dict get $by_register $name] getName] 1
    } elseif {$kind eq "port"} {
        dict set free_nets [[[$block findBTerm $name] getNet] getName] 1
    }
}
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $insts_before $name] && ![dict exists $free $name]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
set kept_nets 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $nets_before $name] && ![dict exists $free_nets $name]} {
        $net setDoNotTouch 1
        incr kept_nets
    }
}
note "$kept released cells and $kept_nets released nets kept from the repairs, [dict size $free] registers free"

repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin 3 -repair_tns 100 -verbose
set hold_buffers [get_lib_cells {*/HB*xp67_ASAP7_75t_R */BUFx2_ASAP7_75t_R}]
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin 10 -verbose
set_dont_use $hold_buffers
global_connect
pad_new_cells
detailed_placement
check_placement -verbose
drop_fence
global_route -end_incremental {*}$grt_args -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_readback.rpt

estimate_parasitics -global_routing
read_extraction
state repaired

# Once more on the global route's estimate of the new nets, which are
# longer than the placement's where the spine is crowded
global_route -start_incremental {*}$grt_args
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin 3 -repair_tns 100 -verbose
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin 10 -verbose
set_dont_use $hold_buffers
global_connect
pad_new_cells
detailed_placement
check_placement -verbose
global_route -end_incremental {*}$grt_args -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_readback.rpt

estimate_parasitics -global_routing
read_extraction
state "repaired on the global route"

# Worst paths into the status register and out of it
set status_pins [get_pins -quiet u_cfg/st_data*/D]
note "status register pins: [llength $status_pins]"
foreach corner {slow fast} {
    set setup [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e12}]
    report_checks -path_delay max -corner $corner -to $status_pins -digits 1 -format end -group_path_count 5
    report_checks -path_delay min -corner $corner -to $status_pins -digits 1 -format end -group_path_count 5
    report_checks -path_delay max -corner $corner -to [get_ports st_data*] -digits 1 -format end -group_path_count 3
    report_checks -path_delay min -corner $corner -to [get_ports st_data*] -digits 1 -format end -group_path_count 3
}
report_checks -path_delay max -corner slow -to $status_pins -digits 1

# Registers that take another released net
set rewired_pins {}
foreach point [dict keys $reuse_nets] {
    lassign $point kind name pin
    lappend rewired_pins [sta::find_pin "[[dict get $by_register $name] getName]/$pin"]
}
if {[llength $rewired_pins]} {
    report_checks -path_delay max -corner slow -to $rewired_pins -digits 1 -format end -group_path_count 5
    report_checks -path_delay min -corner fast -to $rewired_pins -digits 1 -format end -group_path_count 5
}

# ============================================================================
# Count of the change
# ============================================================================
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    if {![dict exists $insts_before $name]} {
        incr added
        continue
    }
    lassign [dict get $insts_before $name] master x y orient
    lassign [inst_key $inst] master_now x_now y_now orient_now
    if {$master ne $master_now} { incr resized }
    if {$x != $x_now || $y != $y_now || $orient ne $orient_now} { incr moved }
}
set removed_count 0
dict for {name key} $insts_before {
    if {[regexp {^(FILLER|DECAP)} [lindex $key 0]]} continue
    if {[$block findInst $name] eq "NULL"} { incr removed_count }
}
note "cells added $added, removed $removed_count, resized $resized, moved $moved"

# Nets whose pins changed lose their wires and are routed again, and so do
# the nets of the scan-enable tree. On the released route the router stopped
# at scan-enable pins of untouched flip-flops, which had lost their access
# points (DRT-1231, u_in/beat_llr[180] and u_rot/rot_scale[45] in the
# trials). Every other net keeps its released route.
set reroute [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set reroute $name $net
    }
}
set changed_nets [dict size $reroute]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} { dict set reroute [$net getName] $net }
}
set destroyed 0
dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
note "nets rerouted [dict size $reroute]: $changed_nets with changed pins, [expr {[dict size $reroute] - $changed_nets}] of the scan-enable tree ($destroyed of them lose released wires)"
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_readback_placed.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_readback_placed.sdc
close $report
