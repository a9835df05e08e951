# ============================================================================
# route.tcl : timing repair of ruyigi_ilv after global routing
# ============================================================================

source [file join [file dirname [info script]] clock_levels.tcl]
source [file join [file dirname [info script]] partition_hold.tcl]

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
top_clock_report $::env(REPORTS_DIR)/5_clock_before_repair.rpt

# ============================================================================
# Leaf drivers of the register tree beside their flip-flops
# ============================================================================
# Legalisation after the tree left some leaf buffers far from their flip-
# flops in the crowded foot: clkbuf_3_3_0_clk_regs stood 30 um above its 18
# flip-flops, and their clock pins read 70 ps of slew at the typical corner
# (R07 at global route) against the specification's 60 ps. A leaf buffer
# whose flip-flops see over 50 ps at the slow corner goes to their centre,
# and detailed placement legalises it there.
proc leaf_nets_over {limit} {
    sta::worst_slack_cmd max
    set scene [list [sta::find_scene slow]]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set pin [sta::find_pin "[$inst getName]/CLK"]
        set slew [[lindex [$pin vertices] 0] slew_scenes_string rise $scene max 0 4]
        if {$slew <= $limit} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net ni $found} { lappend found $net }
    }
    return $found
}

# The clk port's net keeps the minimum width: with the trunk rule, the wide
# wire at the port broke the M5 rules beside scan_in[0] (R06, four misses).
[[ord::get_db_block] findNet clk] setNonDefaultRule NULL

global_route -start_incremental
set moved 0
foreach net [leaf_nets_over 50.0] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr sinks
    }
    if {!$sinks} continue
    lassign [$inst getLocation] old_x old_y
    $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
    $inst setPlacementStatus PLACED
    utl::info FLW 963 [format "clock leaf %s (%d flip-flops) moved from (%.2f %.2f) to their centre" \
        [$inst getName] $sinks [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}]]
    incr moved
}
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
utl::info FLW 964 "clock tree: $moved leaf buffers moved to their flip-flops, [llength [leaf_nets_over 50.0]] leaf nets still over 50 ps (slow)"

# ============================================================================
# Electrical repair
# ============================================================================
# A third of slew margin and a fifth of capacitance margin. With a fifth of
# each, routing left 109 pins over the slew limit at SS in the rotator, on
# INVx1 drivers and scan outputs whose routed nets ran longer than this
# estimate (R09). Long spine nets get a repeater every 200 um.
repair_design -verbose -slew_margin 30 -cap_margin 20 -max_wire_length 200
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# ============================================================================
# Timing repair
# ============================================================================
estimate_parasitics -global_routing
repair_timing_helper -setup

# Hold buffers are RVT delay cells, as after the tree.
set hold_buffers [get_lib_cells {*/HB*xp67_ASAP7_75t_R */BUFx2_ASAP7_75t_R}]
unset_dont_use $hold_buffers
repair_timing_helper -hold

# The partitions' inputs get the hold margin that flat timing asks for on
# top of the flow's own (see partition_hold.tcl).
partition_input_hold $::env(PART_INPUT_HOLD_PS) 30.0 part_input_hold
set_dont_use $hold_buffers

global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
global_connect

estimate_parasitics -global_routing
top_clock_report $::env(REPORTS_DIR)/5_clock.rpt

# Wire length of the trunk nets by layer, which shows where the trunk runs
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { lappend trunk_nets [$net getName] }
}
report_wire_length -net $trunk_nets -global_route -verbose -file $::env(REPORTS_DIR)/5_trunk_layers.csv
