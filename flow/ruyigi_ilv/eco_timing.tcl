# ============================================================================
# eco_timing.tcl : second ECO round of the routed ruyigi_ilv
# ============================================================================
# The first round (eco.tcl) routes every signal net again after its repairs,
# which moves the wires that those repairs were judged on: R10 came out of it
# with setup at -31.6 ps at SS and 31 slew misses, against none at the end
# of its repair. This round repairs slew, capacitance, setup and hold on the
# first round's extracted route with the same margins, moves only its new
# and resized cells, and takes the wires off only the nets that it changes,
# so that every other net keeps the route that the repair was judged on.
# The detailed route follows in eco_route.tcl.
#
# Environment: ECO_PRE_ODB and ECO_PRE_SDC (in RESULTS_DIR), ECO_SPEF (the
# extraction of ECO_PRE_ODB, written by eco_extract.tcl in a session of its
# own), ECO_PART_TYPICAL_LIB, ECO_REPORT.

set ::env(CORNERS) "slow fast typical"
set ::env(TYPICAL_LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) $::env(ECO_PART_TYPICAL_LIB)]

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_PRE_ODB) $::env(ECO_PRE_SDC)
source [file join [file dirname [info script]] fastroute.tcl]

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]
proc note {text} {
    puts $::report $text
    flush $::report
    utl::info FLW 970 $text
}

set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. .. sdc ruyigi_ilv.flow.sdc]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc read_extraction {} {
    foreach corner {slow fast typical} {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
}

# Worst slacks per corner and the count of slew and capacitance misses
proc misses {tag} {
    set count 0
    foreach corner {slow fast typical} {
        set scene [sta::find_scene $corner]
        set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
        set hold  [expr {[sta::worst_slack_scene $scene min] * 1e12}]
        note [format "%s %s: setup %.1f ps, hold %.1f ps" $tag $corner $setup $hold]
        if {$setup < 0.0} { incr count }
        if {$hold < 0.0} { incr count }
    }
    set slews [sta::max_slew_violation_count]
    set caps  [sta::max_capacitance_violation_count]
    note "$tag: $slews slew, $caps capacitance violations (all corners)"
    return [expr {$count + $slews + $caps}]
}

read_extraction
if {[misses before] == 0} {
    note "nothing to repair: the routed database passes on unchanged"
    close $report
    file copy -force $::env(RESULTS_DIR)/$::env(ECO_PRE_ODB) $::env(RESULTS_DIR)/5_route.odb
    file copy -force $::env(RESULTS_DIR)/$::env(ECO_PRE_SDC) $::env(RESULTS_DIR)/5_route.sdc
    exit 0
}

# ============================================================================
# Repairs, with every placed cell held in place
# ============================================================================
proc cell_key {inst} {
    set box [$inst getBBox]
    return [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_key $inst]
}

remove_fillers
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held [$inst getName]
    }
}

set grt_args {-congestion_iterations 5 -critical_nets_percentage 0}
global_route -start_incremental {*}$grt_args
estimate_parasitics -global_routing
read_extraction
misses reloaded

repair_design -slew_margin 5 -cap_margin 5 -verbose
repair_timing -setup -setup_margin 3 -repair_tns 100 -verbose
set hold_buffers [get_lib_cells {*/HB*xp67_ASAP7_75t_R */BUFx2_ASAP7_75t_R}]
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin 3 -verbose
set_dont_use $hold_buffers

foreach name $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
check_placement -verbose
global_route -end_incremental {*}$grt_args -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_timing.rpt
foreach name $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
}

# ============================================================================
# Nets that lose their wires
# ============================================================================
# The nets of new, resized or moved cells, and every net of a partition that
# one of them reaches: when a partition kept wires on its other pins, the
# router found no access point at one of them (DRT-1231, u_part0/sp_grp[3],
# R07).
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [cell_key $inst]} {
        lappend touched $inst
    }
}
set reroute [dict create]
set partitions [dict create]
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set reroute [$net getName] $net
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {[[$owner getMaster] isBlock]} { dict set partitions [$owner getName] $owner }
        }
    }
}
dict for {name partition} $partitions {
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set reroute [$net getName] $net
    }
}
set destroyed 0
dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
note "[llength $touched] cells new, resized or moved; $destroyed nets lose their wires ([dict size $partitions] partitions among their cells)"

global_connect
close $report
write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco_placed.sdc
