# ============================================================================
# eco_check.tcl : ECO route check at one corner
# ============================================================================
# With several corners in one session, OpenSTA mixes their clock latencies,
# and the ECO's own session read R12's route 3.1 ps short of hold at the
# fast corner where the fast corner alone reads +4.1 ps. Each corner is
# therefore judged in a session of its own, as sign-off judges it, against
# the flow's constraints (functional timing with scan_en free).
#
# Environment: CHECK_CORNER (slow, fast or typical), CHECK_ODB, CHECK_SPEF,
# ECO_PART_TYPICAL_LIB.

set corner $::env(CHECK_CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

if {$corner eq "typical"} {
    set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ECO_PART_TYPICAL_LIB)]
} else {
    set libs $::env([string toupper $corner]_LIB_FILES)
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)

set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. .. sdc ruyigi_ilv.flow.sdc]
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

puts [format "RESULT %s setup_ps %.1f" $corner [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts [format "RESULT %s hold_ps %.1f" $corner [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts "RESULT $corner slew_violations [sta::max_slew_violation_count]"
puts "RESULT $corner capacitance_violations [sta::max_capacitance_violation_count]"
puts "complete"
