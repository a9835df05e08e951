# ============================================================================
# route.tcl : timing repair of ruyigi_ilv after global routing
# ============================================================================

source [file join [file dirname [info script]] clock_levels.tcl]

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
top_clock_report $::env(REPORTS_DIR)/5_clock_before_repair.rpt

# ============================================================================
# Electrical repair
# ============================================================================
# A fifth of slew and capacitance margin, as in the partition: without it,
# routing left 1,062 pins over the slew limit at SS in the rotator (R06), and
# buffers added for them after detailed routing crowded the foot (R07).
repair_design -verbose -slew_margin 20 -cap_margin 20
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
# Flat timing across both levels read the hold of the relay-to-partition
# paths 17 ps worse than the top's analysis through the partition's fast
# view (R06). A hold margin of 30 ps here took 2,728 hold buffers and left
# setup at -70.0 ps at SS after global route (R07), so the stage keeps the
# flow's 10 ps, and the gap between view and flat timing stays open.
unset_dont_use $hold_buffers
repair_timing_helper -hold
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
