# ============================================================================
# eco_hold_find.tcl : hold misses of the ECO's route at the fast corner
# ============================================================================
# Environment: CHECK_ODB, CHECK_SPEF, HOLD_TARGET (ps), HOLD_LIST (written:
# one line a cell input under the target, with the hold it needs in ps).
#
# The fast corner is timed alone, as eco_check.tcl and sign-off time it,
# since a session with both corners reads their clock latencies mixed.

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)

set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. .. sdc ruyigi_ilv.flow.sdc]
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

set target $::env(HOLD_TARGET)
set stream [open $::env(HOLD_LIST) w]
set count 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $target] {
    set pin [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    if {[get_property $pin is_port]} {
        puts "port [get_full_name $pin]: hold slack $slack ps, not mended here"
        continue
    }
    puts $stream [format "%s %.1f" [get_full_name $pin] [expr {$target - $slack}]]
    incr count
}
close $stream
puts [format "RESULT fast hold_ps %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts "RESULT fast hold_pins_under_target $count"
puts "complete"
