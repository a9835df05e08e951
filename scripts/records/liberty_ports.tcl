# ============================================================================
# liberty_ports.tcl : hand-off Liberty models against flat port timing
# ============================================================================

source [file join [file dirname [info script]] .. checks flat_design.tcl]

set record_name liberty_ports
set corners     {SS slow FF fast}
set checks      {setup max hold min}
set level       [expr {[info exists ::env(RECORD_LEVEL)] ? $::env(RECORD_LEVEL) : "ruyigi_ilv"}]
set log_dir     [file join build records $record_name]

# Port groups: inputs, then outputs
if {$level eq "ruyigi_ilv"} {
    set groups {
        demapper {{dm_* rst_n}         {}}
        status   {{}                   {st_*}}
        decoder  {{}                   {dec*}}
        scan     {{scan_en scan_in*}   {scan_out*}}
    }
    set sdc_file sdc/ruyigi_ilv.func.sdc
} elseif {$level eq "ilv_part"} {
    set groups {
        spine    {{sp_valid sp_sof sp_phase sp_grp* sp_llr* sp_scale* rst_n} {}}
        config   {{sp_cfg_*}           {}}
        decoder  {{}                   {dec_*}}
        scan     {{scan_en scan_in*}   {scan_out*}}
    }
    set sdc_file sdc/ilv_part.func.sdc
} else {
    error "RECORD_LEVEL is ruyigi_ilv or ilv_part, not $level"
}

# Tolerance
# Both readings share the netlist, the constraints and the cell tables. The
# model is timed on the flow's extraction and flat on sign-off's, which
# agree within 0.1 ps on the partition, and flat's reference register sits a
# few ps from the published mean that the wrapper counts from. 10 ps covers
# these. Flat also takes that register's late arrival for setup and its
# early one for hold, and derates the clock and data paths behind each port
# check, where the model holds nominal arcs from an ideal edge at clk. A
# chip that reads the model misses that variation, so it is left to show.
set tolerance 10.0

# ============================================================================
# Both sessions
# ============================================================================
# An output's slack is that of its port. An input's is the worst at the loads
# of its net, since the port's own figure is not a path slack when case
# analysis holds it (scan_en in func). Every path from the port runs through
# one of those loads, and only such paths do.
proc port_slack {port delay} {
    set pin [sta::get_port_pin $port]
    if {[get_property $port direction] ne "input"} { return [get_property $pin slack_$delay] }
    set worst INF
    set loads [$pin connected_pin_iterator]
    while {[$loads has_next]} {
        set load [$loads next]
        if {[$load is_hierarchical] || [$load is_top_level_port]} continue
        set slack [get_property $load slack_$delay]
        if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} { set worst $slack }
    }
    $loads finish
    return $worst
}

# Worst slack of each group and check, with the worst path in the log
proc group_slacks {groups checks} {
    foreach {group sides} $groups {
        set ports {}
        foreach patterns $sides {
            if {[llength $patterns]} { lappend ports {*}[get_ports -quiet $patterns] }
        }
        foreach {check delay} $checks {
            set worst INF
            set worst_port ""
            set timed 0
            foreach port $ports {
                set slack [port_slack $port $delay]
                if {$slack eq "INF"} continue
                incr timed
                if {$worst eq "INF" || $slack < $worst} {
                    set worst $slack
                    set worst_port $port
                }
            }
            if {$worst_port ne ""} {
                set side [expr {[get_property $worst_port direction] eq "input" ? "-from" : "-to"}]
                report_checks $side $worst_port -path_delay $delay -digits 2 -fields {slew cap}
                set worst_port [get_full_name $worst_port]
            }
            puts "RESULT $group $check $worst $timed [llength $ports] $worst_port"
        }
    }
}

# Sign-off mean register arrival of clk in func at a corner, in ps
proc mean_arrival {out corner} {
    set report [file join $out report.json]
    if {![file exists $report]} { error "missing $report" }
    set file [open $report]
    set text [read $file]
    close $file
    set key clock_arrival_clk_func_${corner}_ns
    if {![regexp "\"$key\"\\s*:\\s*(-?\[0-9.\]+(?:\[eE\]\[-+\]?\[0-9\]+)?)" $text -> value]} {
        error "$report has no figure $key"
    }
    return [expr {$value * 1000.0}]
}

# ============================================================================
# Liberty session: the model in a wrapper, as the chip reads it
# ============================================================================
# Every port delay of the block's constraints counts from the reference
# register. The wrapper has no register of its own, so the same delays are
# given against the clock edge at the wrapper's clk port, moved by the
# block's mean register arrival as its sign-off took it. The model then adds
# its own clock latency inside its arcs.
proc liberty_source_sdc {path mean} {
    set file [open $path]
    set text [read $file]
    close $file
    set reference {set outside [at_mean_arrival clk]}
    set references 0
    set moved 0
    set lines {}
    foreach line [split $text \n] {
        if {[string trim $line] eq $reference} {
            set line {set outside [list -clock clk]}
            incr references
        } elseif {[regexp {^(\s*set_(input|output)_delay\s+\{\*\}\$outside\s+-m(?:ax|in)\s+)(-?[0-9.]+)(\s.*)$} \
                       $line -> head direction value tail]} {
            set sign [expr {$direction eq "input" ? 1 : -1}]
            set line "$head[format %.3f [expr {$value + $sign * $mean}]]$tail"
            incr moved
        } elseif {[regexp {^\s*set_(input|output)_delay\s} $line]} {
            error "$path: a port delay that does not count from the reference: $line"
        }
        lappend lines $line
    }
    if {$references != 1 || !$moved} {
        error "$path: expected the line '$reference' once and port delays after it"
    }
    eval [join $lines \n]
}

proc liberty_session {level corner view mean groups checks sdc_file log_dir} {
    set model [file join $::env(RECORD_VIEWS) ${level}_$view.lib]
    if {![file exists $model]} { error "missing $model" }

    # Port drivers of the constraints, then the model
    set release [dict get $::flat_lib_parts INVBUF]
    read_liberty [file join $::flat_lib_dir asap7sc7p5t_INVBUF_RVT_${corner}_nldm_$release]
    read_liberty $model
    puts "Model [file normalize $model]"

    # Wrapper netlist
    set cell [get_lib_cells -quiet */$level]
    if {[llength $cell] != 1} { error "$model does not hold exactly one cell $level" }
    set names {}
    set declarations {}
    set connections {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        set name [$port name]
        set range ""
        if {[$port is_bus] && ![regexp {(\[-?\d+:-?\d+\])$} [$port bus_name] -> range]} {
            error "$model: bus $name without a range"
        }
        lappend names $name
        lappend declarations "    [join [concat [get_property $port direction] $range $name]];"
        lappend connections "        .$name\($name\)"
    }
    $ports finish

    set wrapper [file join $log_dir ${level}_wrapper_$view.v]
    set file [open $wrapper w]
    puts $file "// Generated by scripts/records/liberty_ports.tcl from [file tail $model]. Do not edit."
    puts $file "module ${level}_wrapper ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file "    $level u_$level ("
    puts $file [join $connections ",\n"]
    puts $file "    );"
    puts $file "endmodule"
    close $file

    read_verilog $wrapper
    link_design ${level}_wrapper

    liberty_source_sdc $sdc_file $mean
    set_propagated_clock [all_clocks]
    puts "Ports count from $mean ps after the clock edge"

    report_clock_latency -include_internal_latency -digits 2
    group_slacks $groups $checks
}

# ============================================================================
# Flat session
# ============================================================================
# The block reads both levels' final netlists and every copy's sign-off SPEF
# through flat_read. The partition, in its own mode, is read alone.
proc flat_part_read {corner out} {
    foreach {part end} $::flat_lib_parts {
        foreach vt {LVT SLVT RVT} {
            read_liberty [file join $::flat_lib_dir asap7sc7p5t_${part}_${vt}_${corner}_nldm_$end]
        }
    }
    read_liberty [file join $::flat_lib_dir fakeram_256x64.lib]
    read_verilog [file join $out layout final.v]
    link_design ilv_part
    read_spef [file join $out parasitics $corner.spef]
    set ::clock_tree_built 1
    source sdc/ilv_part.func.sdc
    set_propagated_clock [all_clocks]
}

if {[info exists ::env(RECORD_SESSION)]} {
    lassign $::env(RECORD_SESSION) kind corner
    if {$kind eq "liberty"} {
        liberty_session $level $corner [dict get $corners $corner] $::env(RECORD_MEAN) \
            $groups $checks $sdc_file $log_dir
    } elseif {$level eq "ruyigi_ilv"} {
        if {![flat_read func $corner $::env(FLAT_DATA)]} { error "flat data without parasitics" }
        report_parasitic_annotation
        group_slacks $groups $checks
    } else {
        flat_part_read $corner $::env(CHECK_PART_OUT)
        report_parasitic_annotation
        group_slacks $groups $checks
    }
    puts "SESSION COMPLETE"
    exit 0
}

# ============================================================================
# Driver
# ============================================================================
file mkdir $log_dir
set misses {}

# ----------------------------------------------------------------------------
# Data
# ----------------------------------------------------------------------------
# The placed stand-ins of the flat check are not accepted here: a record
# without parasitics compares nothing.
set ::env(CHECK_STAGE)       final
set ::env(CHECK_PART_PLACED) ""
set ::env(CHECK_TOP_PLACED)  ""
if {$level eq "ruyigi_ilv"} {
    set out $::env(CHECK_TOP_OUT)
    lassign [flat_data [dict keys $corners]] data found_misses
    lappend misses {*}$found_misses
    set ::env(FLAT_DATA) $data
    set flat_files {}
    dict for {key entry} $data { lappend flat_files [dict get $entry netlist] {*}[dict values [dict get $entry spef]] }
} else {
    set out $::env(CHECK_PART_OUT)
    set flat_files [concat [list [file join $out layout final.v]] \
                        [lmap corner [dict keys $corners] {file join $out parasitics $corner.spef}]]
}
set models [lmap view [dict values $corners] {file join $::env(RECORD_VIEWS) ${level}_$view.lib}]
foreach file [concat $flat_files $models] {
    if {![file exists $file]} { lappend misses "missing $file" }
}
set means {}
foreach corner [dict keys $corners] {
    if {[catch {dict set means $corner [mean_arrival $out $corner]} error]} {
        lappend misses $error
        break
    }
}
if {[llength $misses]} {
    puts "RECORD $record_name FAIL [join $misses {; }]"
    exit 1
}

# A sign-off run empties its folder first, so every file read is compared by
# size and date after the last session.
set inputs [concat [list [file join $out report.json]] $models $flat_files]
proc fingerprint {files} {
    lmap file $files { expr {[file exists $file] ? [list $file [file size $file] [file mtime $file]] : $file} }
}
set before [fingerprint $inputs]

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
set figures [dict create]
set references [dict create]
foreach corner [dict keys $corners] {
    foreach kind {liberty flat} {
        set log [file join $log_dir $level.$kind.$corner.log]
        set ::env(RECORD_SESSION) [list $kind $corner]
        set ::env(RECORD_MEAN)    [dict get $means $corner]
        set status [catch {exec sta -no_init -no_splash -exit -threads 3 [info script] > $log 2>@1}]
        set complete 0
        set file [open $log]
        while {[gets $file line] >= 0} {
            if {[regexp {^RESULT (\S+) (setup|hold) (\S+) (\d+) (\d+) ?(\S*)$} $line -> group check slack timed count port]} {
                dict set figures $corner $group $check $kind [list $slack $timed $count $port]
            }
            if {[regexp {^RESULT reference_(mean_ps|pin) (\S+)$} $line -> key value]} {
                dict set references $corner $key $value
            }
            if {$line eq "SESSION COMPLETE"} { set complete 1 }
        }
        close $file
        if {$status || !$complete} { lappend misses "$kind session at $corner failed ($log)" }
    }
}
unset ::env(RECORD_SESSION)
if {[fingerprint $inputs] ne $before} { lappend misses "input data changed during the sessions, run again" }

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
puts "Worst slack at the ports of $level in func, from its Liberty models in a wrapper"
puts "($::env(RECORD_VIEWS)) and from flat timing of the sign-off data ($out)."
puts "A positive difference means that the model gives more slack than flat timing."
puts "Tolerance $tolerance ps."
puts ""
puts [format "%-6s %-9s %-6s %11s %11s %11s  %-9s  %-7s" Corner Group Check "Liberty" "Flat" "Difference" "Ports" Verdict]
set failures 0
foreach corner [dict keys $corners] {
    foreach {group sides} $groups {
        foreach {check delay} $checks {
            set found {}
            set problems {}
            foreach kind {liberty flat} {
                if {![dict exists $figures $corner $group $check $kind]} {
                    lappend problems "no $kind figure"
                    continue
                }
                lassign [dict get $figures $corner $group $check $kind] slack timed count port
                dict set found $kind [list $slack $timed $count $port]
                if {!$count} { lappend problems "$kind group matches no port" }
                if {$slack eq "INF"} { lappend problems "$kind group untimed" }
            }
            if {[llength $problems]} {
                puts [format "%-6s %-9s %-6s %11s %11s %11s  %-9s  FAIL %s" $corner $group $check - - - - [join $problems {, }]]
                incr failures
                continue
            }
            lassign [dict get $found liberty] liberty liberty_timed liberty_count liberty_port
            lassign [dict get $found flat] flat flat_timed flat_count flat_port
            set difference [expr {$liberty - $flat}]
            set verdict PASS
            set notes {}
            if {abs($difference) > $tolerance} {
                set verdict FAIL
                lappend notes "worst at $liberty_port in the model, $flat_port flat"
            }
            if {$liberty_timed != $flat_timed || $liberty_count != $flat_count} {
                set verdict FAIL
                lappend notes "ports timed $liberty_timed of $liberty_count in the model, $flat_timed of $flat_count flat"
            }
            if {$verdict eq "FAIL"} { incr failures }
            puts [format "%-6s %-9s %-6s %+11.2f %+11.2f %+11.2f  %-9s  %s%s" $corner $group $check \
                      $liberty $flat $difference $flat_timed/$flat_count $verdict \
                      [expr {[llength $notes] ? " [join $notes {; }]" : ""}]]
        }
    }
}

puts ""
dict for {corner mean} $means {
    set text [format "Mean register arrival of clk at %s: %.1f ps in the sign-off report" $corner $mean]
    if {[dict exists $references $corner mean_ps]} {
        append text [format ", %.1f ps flat, reference %s" [dict get $references $corner mean_ps] \
                         [dict get $references $corner pin]]
    }
    puts $text
}
puts ""
if {[llength $misses]} {
    puts "RECORD $record_name FAIL [join $misses {; }]"
    exit 1
}
if {$failures} {
    puts "RECORD $record_name FAIL $failures of [expr {[dict size $corners] * [dict size $groups] * [llength $checks] / 2}] comparisons"
    exit 1
}
puts "RECORD $record_name PASS"
