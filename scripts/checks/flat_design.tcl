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
    # have no SRAM of their own. The port budgets count from the block's
    # reference register, which flat_port_reference picks as the block's
    # sign-off does (see there); the one line of the constraints that names
    # the reference is read with that procedure in place of at_mean_arrival.
    flat_source_sdc [file join sdc ruyigi_ilv.$mode.sdc]
    set sdc [open [file join sdc ilv_part.$mode.sdc]]
    while {[gets $sdc line] >= 0} {
        if {[regexp {^\s*set_timing_derate\s.*fakeram_256x64} $line]} { eval $line }
    }
    close $sdc
    if {$parasitics} { set_propagated_clock [all_clocks] }
    return $parasitics
}

# ============================================================================
# Port budget reference
# ============================================================================
# The block's constraints count every port budget from the register nearest
# the mean clock arrival (at_mean_arrival). In the block's own sign-off the
# partitions are hardened blocks, which that procedure leaves out, so the
# mean is taken over the top level's registers: that is the arrival that the
# integration notes publish and that the neighbours' port registers match.
# Read flat, at_mean_arrival would take the mean over the partitions'
# registers as well, and so hold the ports to a later reference than the
# one published (459.6 ps against 417.7 ps at SS in run R12). Flat timing
# therefore picks the reference by the same rule over the top level's
# registers only, leaving out every register under a partition instance.
proc flat_port_reference {clock} {
    set name [sta::get_name [sta::get_clock_error clock $clock]]
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        # Placed stand-ins: no tree, an ideal clock, as at_mean_arrival gives
        return [list -clock $name]
    }
    foreach other [sta::all_clocks] {
        if {![$other is_virtual] && ![$other is_propagated]} { sta::set_propagated_clock $other }
    }
    set all [::clock_arrival::latencies]
    if {![dict exists $all $name]} { error "flat_port_reference: $name reaches no register" }
    set pattern "^([join $::flat_parts |])/"
    set pins {}
    set times {}
    dict for {pin corners} [dict get $all $name] {
        if {[regexp $pattern [sta::get_full_name $pin]]} continue
        dict set pins $pin $corners
        dict for {corner time} $corners { dict lappend times $corner $time }
    }
    if {![dict size $pins]} { error "flat_port_reference: $name reaches no register of the top level" }
    set means [dict map {corner values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
    set ranked {}
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name]} continue
        set off 0
        dict for {corner time} [dict get $rising $name] { set off [expr {max($off, abs($time - [dict get $means $corner]))}] }
        lappend ranked [list $off [sta::get_full_name $pin] $pin]
    }
    if {![llength $ranked]} { error "flat_port_reference: $name reaches every top-level register inverted" }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
    dict for {corner mean} $means {
        puts [format "RESULT reference_mean_ps %.1f" [expr {$mean * 1e12}]]
    }
    puts "RESULT reference_pin $label"
    puts "RESULT reference_registers [dict size $pins]"
    return [list -clock $name -reference_pin $pin]
}

# Sources a constraints file of the block with its one reference line
# "set outside [at_mean_arrival clk]" read through flat_port_reference. A
# file without that line exactly once is an error, not a silent change.
proc flat_source_sdc {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set reference {set outside [at_mean_arrival clk]}
    set lines {}
    set count 0
    foreach line [split $text \n] {
        if {[string trim $line] eq $reference} {
            set line {set outside [flat_port_reference clk]}
            incr count
        }
        lappend lines $line
    }
    if {$count != 1} { error "$path: expected the line '$reference' once, found it $count times" }
    eval [join $lines \n]
}
