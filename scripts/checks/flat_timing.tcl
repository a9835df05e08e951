# ============================================================================
# flat_timing.tcl : setup and hold across both levels, every mode and corner
# ============================================================================
#
# sta -no_init -exit scripts/checks/flat_timing.tcl, from the project's root,
# with CHECK_PART_OUT and CHECK_TOP_OUT (each level's sign-off folder), the
# placed stand-ins CHECK_PART_PLACED and CHECK_TOP_PLACED, and CHECK_STAGE.
# Prints one line "CHECK flat_timing PASS|FAIL ..." and exits 1 on a fail.
# The port budgets count from the top level's reference register, picked as
# the block's sign-off picks it (flat_port_reference in flat_design.tcl).

source [file join [file dirname [info script]] flat_design.tcl]

set check_name flat_timing
set modes      {func shift}
set corners    {SS TT FF}

# ============================================================================
# Session: one mode at one corner
# ============================================================================
if {[info exists ::env(FLAT_SESSION)]} {
    lassign $::env(FLAT_SESSION) mode corner
    set parasitics [flat_read $mode $corner $::env(FLAT_DATA)]
    puts "RESULT parasitics $parasitics"

    report_parasitic_annotation
    report_checks -path_delay max -group_path_count 5 -digits 1
    report_checks -path_delay min -group_path_count 5 -digits 1

    foreach {key command} {
        setup_wns {report_worst_slack -max -digits 2}
        setup_tns {report_tns -max -digits 2}
        hold_wns  {report_worst_slack -min -digits 2}
        hold_tns  {report_tns -min -digits 2}
    } {
        with_output_to_variable text $command
        if {![regexp {(-?[0-9.]+(?:e[-+]?[0-9]+)?)\s*$} [string trim $text] -> value]} {
            error "unparsed report: $text"
        }
        puts "RESULT $key $value"
    }
    puts "SESSION COMPLETE"
    exit 0
}

# ============================================================================
# Driver
# ============================================================================
file mkdir [file join build checks $check_name]
lassign [flat_data $corners] data misses
if {[dict size $data] != 2} {
    puts "CHECK $check_name FAIL [join $misses {; }]"
    exit 1
}

set sessions {}
foreach mode $modes {
    foreach corner $corners { lappend sessions $mode $corner }
}
lassign [flat_sessions [info script] $check_name $data $sessions] results failed
lappend misses {*}$failed

set figures {}
set worst_setup ""
set worst_hold ""
foreach result $results {
    lassign $result mode corner values
    set setup [dict get $values setup_wns]
    set hold  [dict get $values hold_wns]
    set reference [expr {[dict exists $values reference_mean_ps] ? \
                             "  reference [dict get $values reference_mean_ps] ps" : ""}]
    puts [format "%-6s %-3s setup WNS %8.2f ps TNS %10.2f ps  hold WNS %8.2f ps TNS %10.2f ps%s%s" \
              $mode $corner $setup [dict get $values setup_tns] $hold [dict get $values hold_tns] \
              $reference [expr {[dict get $values parasitics] ? "" : "  (no parasitics)"}]]
    lappend figures "$mode/$corner=$setup/$hold"
    if {$setup < 0} { lappend misses "setup misses in $mode at $corner ($setup ps)" }
    if {$hold < 0}  { lappend misses "hold misses in $mode at $corner ($hold ps)" }
    if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup }
    if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold }
}

set text "setup_wns=${worst_setup}ps hold_wns=${worst_hold}ps [join $figures { }]"
if {[llength $results] != [llength $sessions] / 2} {
    lappend misses "[expr {[llength $sessions] / 2 - [llength $results]}] of [expr {[llength $sessions] / 2}] sessions gave no figures"
}
if {[llength $misses]} {
    puts "CHECK $check_name FAIL $text: [join $misses {; }]"
    exit 1
}
puts "CHECK $check_name PASS $text"
