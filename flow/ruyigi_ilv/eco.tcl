# ============================================================================
# eco.tcl : electrical and timing ECO of the routed ruyigi_ilv
# ============================================================================
# Reads the routed database, extracts it, and repairs against the extracted
# parasitics at the slow, fast and typical corners:
#   - nets that the detailed router left with rule misses lose their wires,
#     and trunk nets among them lose the trunk rule, whose width and spacing
#     do not fit at the clk port and at a partition's clock pin;
#   - clock-pin slew at the typical corner, by upsizing leaf drivers, ahead
#     of the timing repairs, since it moves the clock's arrivals;
#   - slew and capacitance, setup and hold;
#   - hold at the partitions' inputs with the margin that flat timing asks
#     for (partition_hold.tcl).
# A database with nothing to repair passes on unchanged. Cells that the
# repairs leave alone keep their place, and every signal net is routed again
# from the global router's guides. The new route is extracted, and
# eco_check.tcl judges it afterwards.
#
# Environment: ECO_PRE_ODB and ECO_PRE_SDC (in RESULTS_DIR), ECO_DRC (the
# routed database's rule report), ECO_PART_TYPICAL_LIB, ECO_REPORT.

# The typical corner joins the flow's two, for the clock-pin slew.
set ::env(CORNERS) "slow fast typical"
set ::env(TYPICAL_LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) $::env(ECO_PART_TYPICAL_LIB)]

set ::eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_PRE_ODB) $::env(ECO_PRE_SDC)
source [file join [file dirname [info script]] clock_levels.tcl]
source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] partition_hold.tcl]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]
proc note {text} {
    puts $::report $text
    flush $::report
    utl::info FLW 960 $text
}

# The port budgets count from the built tree, as after the tree.
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. .. sdc ruyigi_ilv.flow.sdc]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Extraction
# ============================================================================
# In a session of its own (eco_extract.tcl): see there.
proc extract {odb tag} {
    set spef $::env(RESULTS_DIR)/eco_$tag.spef
    set ::env(EXTRACT_ODB) $odb
    set ::env(EXTRACT_SPEF) $spef
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    exec $openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
        [file join $::eco_dir eco_extract.tcl] >@ stdout 2>@ stderr
    if {![file exists $spef] || [file size $spef] == 0} {
        utl::error FLW 962 "The extraction of $odb wrote no parasitics."
    }
    foreach corner {slow fast typical} {
        read_spef -corner $corner $spef
    }
}

proc state {tag} {
    foreach corner {slow fast typical} {
        set setup [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e12}]
        set hold  [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}]
        note [format "%s %s: setup %.1f ps, hold %.1f ps" $tag $corner $setup $hold]
    }
    note [format "%s: %d slew, %d capacitance violations (all corners)" $tag \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    note [format "%s: %d clock pins over 55 ps at typical, worst %.1f ps" $tag \
        [llength [slow_clock_pins 55.0]] [worst_clock_pin_slew]]
}

# Clock pins of registers and macros with their typical rising slew in ps
proc clock_pin_slews {} {
    set scenes [list [sta::find_scene typical]]
    set found {}
    lassign [clock_sink_pins] flops srams
    foreach pin [concat $flops $srams] {
        set vertex [lindex [$pin vertices] 0]
        set slew [$vertex slew_scenes_string rise $scenes max 0 4]
        lappend found [list $pin $slew]
    }
    return $found
}

proc slow_clock_pins {limit} {
    set found {}
    foreach entry [clock_pin_slews] {
        if {[lindex $entry 1] > $limit} { lappend found $entry }
    }
    return $found
}

proc worst_clock_pin_slew {} {
    set worst 0.0
    foreach entry [clock_pin_slews] {
        set worst [expr {max($worst, [lindex $entry 1])}]
    }
    return $worst
}

extract $::env(RESULTS_DIR)/$::env(ECO_PRE_ODB) before
state before

# ============================================================================
# Snapshot of placement and connectivity
# ============================================================================
proc inst_key {inst} {
    set box [$inst getBBox]
    return [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}

set insts_before [dict create]
foreach inst [$block getInsts] {
    dict set insts_before [$inst getName] [inst_key $inst]
}

# ============================================================================
# Nets with rule misses
# ============================================================================
set missed {}
set file [open $::env(ECO_DRC) r]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name]} {
                set name [string map {\\ {}} $name]
                if {$name ni $missed} { lappend missed $name }
            }
        }
    }
}
close $file
set rerouted {}
foreach name $missed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 961 "The rule report names net $name, which the database does not have."
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        note "trunk rule taken off $name"
    }
    lappend rerouted $name
}
note "[llength $missed] nets with rule misses: [join $missed { }]"

# A routed database with nothing to repair passes on unchanged: the reroute
# that any change brings costs over an hour here.
set misses [llength $missed]
foreach corner {slow fast typical} {
    if {[sta::worst_slack_scene [sta::find_scene $corner] max] < 0.0} { incr misses }
    if {[sta::worst_slack_scene [sta::find_scene $corner] min] < 0.0} { incr misses }
}
incr misses [sta::max_slew_violation_count]
incr misses [sta::max_capacitance_violation_count]
incr misses [llength [slow_clock_pins 55.0]]
if {$misses == 0} {
    note "nothing to repair: the routed database passes on unchanged"
    close $report
    file copy -force $::env(RESULTS_DIR)/$::env(ECO_PRE_ODB) $::env(RESULTS_DIR)/5_4_eco_routed.odb
    file copy -force $::env(RESULTS_DIR)/$::env(ECO_PRE_SDC) $::env(RESULTS_DIR)/5_4_eco_routed.sdc
    file copy -force $::env(RESULTS_DIR)/eco_before.spef $::env(RESULTS_DIR)/eco_after.spef
    exit 0
}

# ============================================================================
# Repairs
# ============================================================================
remove_fillers

# Cells in place stay there. Legalisation after the R08 repairs moved 579
# cells, 477 of them in the bottom rows of the foot, where the hold buffers
# of the input ports stood; the router then left over 200 misses there after
# 24 rounds, against 10 after 12 rounds when the route stage routed the same
# cells unmoved. Every placed cell is held FIRM from here until after
# legalisation, so that only new and resized cells move. The status changes
# before the incremental global route starts, which would otherwise mark
# every net of each cell.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held [$inst getName]
    }
}
note "[llength $held] placed cells held in place"

# The router starts from the stored guides. As at the global-route stage,
# five congestion rounds and no timing weights: the edges beside the
# partitions' pins stay over capacity whatever the rounds do. Nets that the
# repairs change take the router's estimate; the others keep the extracted
# parasitics, read again after the estimate.
set grt_args {-congestion_iterations 5 -critical_nets_percentage 0}
global_route -start_incremental {*}$grt_args

# Clock-pin slew: the leaf driver of each pin over 55 ps at typical takes
# the next larger clock buffer.
set larger {
    BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
    BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
set upsized {}
foreach entry [slow_clock_pins 55.0] {
    set pin [lindex $entry 0]
    set driver [sta::sta_to_db_inst [[lindex [sta::net_driver_pins [$pin net]] 0] instance]]
    if {$driver eq "NULL"} continue
    set master [[$driver getMaster] getName]
    if {[$driver getName] in $upsized} continue
    if {![dict exists $larger $master]} {
        note "clock pin [sta::get_full_name $pin]: driver [$driver getName] ($master) has no larger buffer"
        continue
    }
    set target [dict get $larger $master]
    replace_cell [$driver getName] $target
    lappend upsized [$driver getName]
    note [format "clock pin %s at %.1f ps: %s from %s to %s" [sta::get_full_name $pin] [lindex $entry 1] \
        [$driver getName] $master $target]
}

estimate_parasitics -global_routing
foreach corner {slow fast typical} {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_before.spef
}
state reloaded

# Every signal net is routed again below, and the routes of R10's whole
# reroute moved enough to put 31 pins over the slew limit that the repair
# with 5% of margin had cleared. A fifth of slew and capacitance margin
# covers that; setup and hold keep the small margins that stop a repair
# from ending on the limit.
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin 3 -repair_tns 100 -verbose

set hold_buffers [get_lib_cells {*/HB*xp67_ASAP7_75t_R */BUFx2_ASAP7_75t_R}]
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin 3 -verbose
set part_added [partition_input_hold [expr {$::env(PART_INPUT_HOLD_PS) + 3.0}] 30.0 part_hold]
note "partition inputs: $part_added delay cells added"
set_dont_use $hold_buffers

# ============================================================================
# Legalisation
# ============================================================================
# The placer moves only the new and the resized cells; the others are held
# FIRM (see above).
foreach name $held {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[lindex [dict get $insts_before $name] 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
check_placement -verbose

set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $insts_before $name]} {
        incr new_cells
    } elseif {[dict get $insts_before $name] ne [inst_key $inst]} {
        incr changed_cells
    }
}
note "$new_cells new cells, $changed_cells resized or moved"

global_route -end_incremental {*}$grt_args -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The held cells are placed again once the global router has its guides.
foreach name $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
}

# Every signal net is routed again along its guides. Routing only the nets
# of the touched cells (R08 trial, 1,388 nets) took as long a round as the
# whole top, left 2,339 misses after two rounds and stopped on a flip-flop
# pin without an access point (DRT-1231) that the repairs had not touched.
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne [inst_key $inst]} {
        incr touched
    }
}
set reroute {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set reroute [$net getName] $net
}
note "$touched cells new, resized or moved; every signal net rerouted"
set destroyed 0
dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
note "$destroyed nets lose their wires"
# New cells join the supply nets before the detailed router reads them.
global_connect
write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb

# ============================================================================
# Detailed route
# ============================================================================
set_propagated_clock [all_clocks]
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
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_routed.sdc

# The new route is extracted in a session of its own, as before the
# repairs, for the check that follows this stage (eco_check.tcl).
extract $::env(RESULTS_DIR)/5_4_eco_routed.odb after
state after
close $report
