# ============================================================================
# eco.tcl : hold ECO of the routed ilv_part against its extraction
# ============================================================================
# The repair after global routing holds every endpoint at 15 ps of hold slack
# on the global router's estimate, but the extracted route gave back up to
# 24 ps on paths whose launch and capture branches part high in the tree: the
# estimate made the trunk under the clock gates slower than it is routed, so
# launches through a gate came out earlier (u_scl/scl_llr[8] to
# u_out.dec_llr[15]: +24.3 ps at global route, +0.5 ps in sign-off, R05). Flat
# timing reads hold inside a placement a little worse again than the
# partition alone. This stage therefore repairs hold once more against the
# extracted route, to ECO_HOLD_MARGIN_PS at the fast corner, with setup kept
# at the slow corner. Cells in place stay there, only the nets of the new
# cells lose their wires, and the detailed router routes them again. A route
# without a hold miss under the margin passes on unchanged. The new route is
# extracted for the check that follows (eco_check.tcl, one corner a session).
#
# Environment: ECO_PRE_ODB and ECO_PRE_SDC (in RESULTS_DIR), ECO_HOLD_MARGIN_PS,
# ECO_REPORT. Writes 5_4_eco.odb, 5_4_eco.sdc and eco_after.spef.

set ::eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_PRE_ODB) $::env(ECO_PRE_SDC)

set block  [ord::get_db_block]
set margin $::env(ECO_HOLD_MARGIN_PS)
set report [open $::env(ECO_REPORT) w]
proc note {text} {
    puts $::report $text
    flush $::report
    utl::info FLW 970 $text
}

# The port budgets count from the built tree.
set ::clock_tree_built 1
read_sdc [file join $::eco_dir .. .. sdc ilv_part.func.sdc]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Extraction
# ============================================================================
# In a session of its own: the extractor reorders the database's wires, which
# the detailed router then misreads.
proc extract {odb tag} {
    set spef $::env(RESULTS_DIR)/eco_$tag.spef
    set ::env(EXTRACT_ODB) $odb
    set ::env(EXTRACT_SPEF) $spef
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    exec $openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
        [file join $::eco_dir .. common extract.tcl] >@ stdout 2>@ stderr
    if {![file exists $spef] || [file size $spef] == 0} {
        utl::error FLW 971 "The extraction of $odb wrote no parasitics."
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc state {tag} {
    foreach corner {slow fast} {
        set setup [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e12}]
        set hold  [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}]
        note [format "%s %s: setup %.1f ps, hold %.1f ps" $tag $corner $setup $hold]
    }
    note [format "%s: %d slew, %d capacitance violations (both corners)" $tag \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

extract $::env(RESULTS_DIR)/$::env(ECO_PRE_ODB) before
state before

set fast_hold [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
if {$fast_hold >= $margin} {
    note [format "hold %.1f ps at fast, at least the margin of %.1f ps: the route passes on unchanged" \
              $fast_hold $margin]
    close $report
    file copy -force $::env(RESULTS_DIR)/$::env(ECO_PRE_ODB) $::env(RESULTS_DIR)/5_4_eco.odb
    file copy -force $::env(RESULTS_DIR)/$::env(ECO_PRE_SDC) $::env(RESULTS_DIR)/5_4_eco.sdc
    file copy -force $::env(RESULTS_DIR)/eco_before.spef $::env(RESULTS_DIR)/eco_after.spef
    exit 0
}

# ============================================================================
# Hold repair
# ============================================================================
proc inst_key {inst} {
    set box [$inst getBBox]
    return [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}
set insts_before [dict create]
foreach inst [$block getInsts] {
    dict set insts_before [$inst getName] [inst_key $inst]
}

remove_fillers

# Every placed cell is held FIRM until after legalisation, so that only the
# new cells move. The status changes before the incremental global route
# starts, which would otherwise mark every net of each cell.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held [$inst getName]
    }
}
note "[llength $held] placed cells held in place"

global_route -start_incremental

# Hold buffers are the RVT delay cells of the earlier repairs. Setup keeps a
# small margin at the slow corner, on the extracted parasitics.
set hold_buffers [get_lib_cells {*/HB*xp67_ASAP7_75t_R */BUFx2_ASAP7_75t_R}]
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $margin -setup_margin 3 -verbose
set_dont_use $hold_buffers

detailed_placement
check_placement -verbose

set new_insts {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $insts_before $name]} {
        lappend new_insts $inst
    } elseif {[dict get $insts_before $name] ne [inst_key $inst]} {
        lappend changed $inst
    }
}
note "[llength $new_insts] new cells, [llength $changed] resized or moved"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

foreach name $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
}

# ============================================================================
# Detailed route of the new cells' nets
# ============================================================================
# A new hold cell splits a net: the driver's net keeps its old wire to loads
# that it no longer reaches, so every net of a new cell loses its wire, and so
# does every net of a cell that the repair resized.
set reroute [dict create]
foreach inst [concat $new_insts $changed] {
    foreach iterm [$inst getITerms] {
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
note "[dict size $reroute] nets of new or changed cells, $destroyed lose their wires"
global_connect

# The stock step's arguments and antenna repair, as in the route stage.
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append additional_args " -verbose 1"
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log] $additional_args {-drc_report_iter_step 5}]
set_propagated_clock [all_clocks]
detailed_route {*}$route_args
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set rounds 1
    if {[repair_antennas]} { detailed_route {*}$route_args }
    while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        detailed_route {*}$route_args
        incr rounds
    }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

extract $::env(RESULTS_DIR)/5_4_eco.odb after
state after
close $report
