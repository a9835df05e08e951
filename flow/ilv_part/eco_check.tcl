# ============================================================================
# eco_check.tcl : check of the partition's ECO route at one corner
# ============================================================================
# Each corner and mode is judged in a session of its own, as sign-off judges
# it, on the extraction of the new route.
#
# Environment: CHECK_CORNER (slow, fast or typical), CHECK_MODE (func or
# shift), CHECK_ODB, CHECK_SPEF.

set corner $::env(CHECK_CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

if {$corner eq "typical"} {
    set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
    set libs $::env([string toupper $corner]_LIB_FILES)
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)

set mode $::env(CHECK_MODE)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. .. sdc ilv_part.$mode.sdc]
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

puts [format "RESULT %s %s setup_ps %.1f" $corner $mode [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts [format "RESULT %s %s hold_ps %.1f" $corner $mode [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts "RESULT $corner $mode slew_violations [sta::max_slew_violation_count]"
puts "RESULT $corner $mode capacitance_violations [sta::max_capacitance_violation_count]"
puts "complete"
