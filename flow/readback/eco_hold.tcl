# ============================================================================
# eco_hold.tcl : delay cells at the ECO route's hold misses
# ============================================================================
# Environment: ECO_HOLD_IN and ECO_HOLD_OUT (databases in RESULTS_DIR),
# ECO_HOLD_SPEF (the extraction of the input), ECO_HOLD_LIST (pins and the
# hold they need, from eco_hold_find.tcl), ECO_HOLD_SETUP_FLOOR (ps),
# ECO_FLOW_SDC, ECO_ROUTE_END_ITER, ECO_REPORT. The router's misses go to
# REPORTS_DIR/5_hold_drc.rpt.
#
# The clean-up routes some released clock nets again without their wide-wire
# rule, which moves their sinks' arrival by a few picoseconds (R19: hold
# -7.9 ps at the fast corner at u_in/beat_llr[413]). Each pin under the
# target gets the smallest delay cell that covers its need, as long as its
# setup slack at the slow corner keeps the floor. Every placed cell stays,
# and only the nets that the cells split are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_HOLD_IN) [file rootname $::env(ECO_HOLD_IN)].sdc

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) a]
proc note {text} {
    puts $::report $text
    flush $::report
    utl::info FLW 980 $text
}

set ::clock_tree_built 1
read_sdc $::env(ECO_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_HOLD_SPEF)
}

set needs {}
set stream [open $::env(ECO_HOLD_LIST) r]
foreach line [split [read $stream] \n] {
    if {[string trim $line] ne ""} { lappend needs $line }
}
close $stream

# Every placed cell keeps its place
remove_fillers
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
    }
}
set grt_args {-congestion_iterations 5 -critical_nets_percentage 0}
global_route -start_incremental {*}$grt_args

# Delay cells, smallest first, with their delay at the fast corner in ps
set cells {HB1xp67_ASAP7_75t_R 12 HB2xp67_ASAP7_75t_R 20 HB3xp67_ASAP7_75t_R 28 HB4xp67_ASAP7_75t_R 36}
set hold_cells [get_lib_cells [lmap {cell delay} $cells {set cell}]]
unset_dont_use $hold_cells
set floor $::env(ECO_HOLD_SETUP_FLOOR)
set added 0
set touched {}
foreach entry $needs {
    lassign $entry name need
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    lassign [lrange $cells end-1 end] cell delay
    foreach {candidate candidate_delay} $cells {
        if {$candidate_delay >= $need} {
            set cell $candidate
            set delay $candidate_delay
            break
        }
    }
    if {![string is double -strict $setup] || $setup - 3.0 * $delay < $floor} {
        note "hold: $name needs $need ps, left as it is (setup slack $setup ps at the slow corner)"
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lappend touched [[$iterm getNet] getName]
    insert_buffer -load_pins [list $pin] -buffer_cell $cell \
        -buffer_name rb_hold_$added -net_name rb_hold_net_$added
    lappend touched [[$iterm getNet] getName]
    note "hold: $name needs $need ps, takes $cell (setup slack $setup ps at the slow corner)"
    incr added
}
set_dont_use $hold_cells
note "hold: [llength $needs] pins under the target, $added delay cells"

detailed_placement
check_placement -verbose
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental {*}$grt_args

set route_args [list -output_drc $::env(REPORTS_DIR)/5_hold_drc.rpt -verbose 1 \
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
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_HOLD_OUT)
orfs_write_sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_HOLD_OUT)].sdc
close $report
