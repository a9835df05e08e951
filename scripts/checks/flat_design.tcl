# ============================================================================
# flat_design.tcl : both levels read flat in sta, one session each
# ============================================================================
# Sourced by flat_timing.tcl and insertion.tcl. A driver picks the data and
# runs one sta session for each mode and corner; each session reads the
# partition's netlist as the module of its four instances, links the top,
# reads every SPEF (the partition's once per instance) and the constraints.

set ::flat_lib_dir   [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set ::flat_lib_parts {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
set ::flat_parts     {u_part0 u_part1 u_part2 u_part3}

# ============================================================================
# Data
# ============================================================================
# Each level's sign-off run leaves OUT/layout/final.v and
# OUT/parasitics/CORNER.spef. Until both levels have them, the placed
# netlists stand in without parasitics or clock trees, for figures only.
proc flat_data {corners} {
    set found  [dict create]
    set misses {}
    foreach level {PART TOP} {
        set placed $::env(CHECK_${level}_PLACED)
        if {$::env(CHECK_STAGE) eq "place"} {
            if {[file exists $placed]} {
                dict set found $level [dict create netlist $placed spef {}]
                lappend misses "$placed is placed, without parasitics or clock tree"
            } else {
                lappend misses "missing $placed"
            }
            continue
        }
        set out $::env(CHECK_${level}_OUT)
        set netlist [file join $out layout final.v]
        set spefs {}
        set lost {}
        if {![file exists $netlist]} { lappend lost $netlist }
        foreach corner $corners {
            set spef [file join $out parasitics $corner.spef]
            if {![file exists $spef]} { lappend lost $spef }
            lappend spefs $corner $spef
        }
        if {![llength $lost]} {
            dict set found $level [dict create netlist $netlist spef $spefs]
            continue
        }
        if {[file exists $placed]} {
            dict set found $level [dict create netlist $placed spef {}]
            lappend misses "missing [join $lost {, }]; figures from $placed, without parasitics or clock tree"
        } else {
            lappend misses "missing [join $lost {, }]"
        }
    }
    return [list $found $misses]
}

# Runs this script again in one sta session for each mode and corner, and
# returns the RESULT lines of each as {mode corner {key value ...}}.
proc flat_sessions {script check data sessions} {
    set results {}
    set misses  {}
    foreach {mode corner} $sessions {
        set log [file join build checks $check $mode.$corner.log]
        set ::env(FLAT_SESSION) [list $mode $corner]
        set ::env(FLAT_DATA)    $data
        set status [catch {exec sta -no_init -no_splash -exit -threads 3 $script > $log 2>@1} error]
        unset ::env(FLAT_SESSION)
        set values {}
        set complete 0
        set file [open $log]
        while {[gets $file line] >= 0} {
            if {[regexp {^RESULT (\S+) (\S+)$} $line -> key value]} { lappend values $key $value }
            if {$line eq "SESSION COMPLETE"} { set complete 1 }
        }
        close $file
        if {$status || !$complete} {
            lappend misses "session $mode $corner failed ($log)"
            continue
        }
        lappend results [list $mode $corner $values]
    }
    return [list $results $misses]
}

# ============================================================================
# Session
# ============================================================================
proc flat_read {mode corner data} {
    foreach {part end} $::flat_lib_parts {
        foreach vt {LVT SLVT RVT} {
            read_liberty [file join $::flat_lib_dir asap7sc7p5t_${part}_${vt}_${corner}_nldm_$end]
        }
    }
    # The SRAM has one typical view, used at every corner.
    read_liberty [file join $::flat_lib_dir fakeram_256x64.lib]

    read_verilog [dict get $data PART netlist]
    read_verilog [dict get $data TOP netlist]
    link_design ruyigi_ilv

    # Parasitics only when both levels have them, else neither
    set parasitics [expr {[dict size [dict get $data TOP spef]] > 0 && [dict size [dict get $data PART spef]] > 0}]
    if {$parasitics} {
        # The path divider stays at /. The sign-off SPEFs declare | in their
        # header, which read_spef follows alone, and setting | in sta as well
        # leaves every net whose flat name holds a slash unannotated.
        read_spef [dict get $data TOP spef $corner]
        foreach part $::flat_parts {
            read_spef -path $part [dict get $data PART spef $corner]
        }
        set ::clock_tree_built 1
    }

    # The top's constraints for the mode; the SRAMs inside the partitions
    # take their derate from the partition's own constraints, since the top's
    # have no SRAM of their own.
    source [file join sdc ruyigi_ilv.$mode.sdc]
    set sdc [open [file join sdc ilv_part.$mode.sdc]]
    while {[gets $sdc line] >= 0} {
        if {[regexp {^\s*set_timing_derate\s.*fakeram_256x64} $line]} { eval $line }
    }
    close $sdc
    if {$parasitics} { set_propagated_clock [all_clocks] }
    return $parasitics
}
