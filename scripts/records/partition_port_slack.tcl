# ============================================================================
# partition_port_slack.tcl : flat slack at each placement's partition ports
# ============================================================================

source [file join [file dirname [info script]] .. checks flat_design.tcl]

set record_name partition_port_slack
set modes       {func shift}
set delays      {SS max FF min}

# ============================================================================
# Session: one mode at one corner
# ============================================================================
# The worst slack through a partition input is the worst at its net's loads
# inside that placement, and through an output the worst at the loads outside
# it. Every path that crosses the port runs through one of those loads, and
# only such paths do.
if {[info exists ::env(FLAT_SESSION)]} {
    lassign $::env(FLAT_SESSION) mode corner
    if {![flat_read $mode $corner $::env(FLAT_DATA)]} { error "flat session without parasitics" }
    set delay [dict get $delays $corner]

    report_parasitic_annotation
    puts "RESULT whole [sta::time_sta_ui [sta::worst_slack_cmd $delay]]"

    foreach part $::flat_parts {
        set worst [dict create inputs {} outputs {}]
        set untimed [dict create inputs {} outputs {}]
        foreach pin [get_pins $part/*] {
            set name [get_full_name $pin]
            if {$name eq "$part/clk"} continue
            set side [expr {[get_property $pin direction] eq "input" ? "inputs" : "outputs"}]

            set slack INF
            set loads [$pin connected_pin_iterator]
            while {[$loads has_next]} {
                set load [$loads next]
                if {[$load is_hierarchical]} continue
                set inside [string match $part/* [get_full_name $load]]
                set sink [expr {[sta::pin_direction $load] eq "input" || [$load is_top_level_port]}]
                if {!$sink || $inside != ($side eq "inputs")} continue
                set load_slack [get_property $load slack_$delay]
                if {$load_slack ne "INF" && ($slack eq "INF" || $load_slack < $slack)} { set slack $load_slack }
            }
            $loads finish

            if {$slack eq "INF"} {
                dict lappend untimed $side [string range $name [string length $part/] end]
                continue
            }
            if {![llength [dict get $worst $side]] || $slack < [lindex [dict get $worst $side] 0]} {
                dict set worst $side [list $slack $pin]
            }
        }

        # Path through the worst port
        # The slack is found again with the port as a -through point, to
        # confirm that the load-based figure is a path that crosses it.
        foreach side {inputs outputs} {
            set untimed_list [dict get $untimed $side]
            if {![llength [dict get $worst $side]]} {
                puts "PORTS $part $side INF - $untimed_list"
                continue
            }
            lassign [dict get $worst $side] slack through
            set name [get_full_name $through]
            set path_slack INF
            foreach path_end [find_timing_paths -through $through -path_delay $delay -group_path_count 1] {
                set end_slack [get_property $path_end slack]
                if {$path_slack eq "INF" || $end_slack < $path_slack} { set path_slack $end_slack }
            }
            if {$path_slack eq "INF" || abs($path_slack - $slack) > 0.01} {
                error "$name: $slack ps at its loads, $path_slack ps through the pin"
            }
            report_checks -through $through -path_delay $delay -digits 2 -fields {slew cap fanout}
            puts "PORTS $part $side $slack [string range $name [string length $part/] end] $untimed_list"
        }
    }
    puts "SESSION COMPLETE"
    exit 0
}

# ============================================================================
# Driver
# ============================================================================
lassign [flat_data [dict keys $delays]] data misses
if {[llength $misses]} {
    puts "RECORD $record_name FAIL [join $misses {; }]"
    exit 1
}

# Data fingerprint
# A sign-off run can replace a level's folder while the sessions run, so the
# size and date of every file are compared after the last session.
proc fingerprint {data} {
    set files {}
    dict for {level entry} $data {
        lappend files [dict get $entry netlist] {*}[dict values [dict get $entry spef]]
    }
    set print {}
    foreach file $files {
        if {![file exists $file]} { return {} }
        lappend print $file [file size $file] [file mtime $file]
    }
    return $print
}
set before [fingerprint $data]

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
set log_dir [file join build records $record_name]
file mkdir $log_dir
set ::env(FLAT_DATA) $data
set figures [dict create]
foreach mode $modes {
    foreach corner [dict keys $delays] {
        set log [file join $log_dir $mode.$corner.log]
        set ::env(FLAT_SESSION) [list $mode $corner]
        set status [catch {exec sta -no_init -no_splash -exit -threads 3 [info script] > $log 2>@1}]
        set complete 0
        set file [open $log]
        while {[gets $file line] >= 0} {
            if {[regexp {^RESULT whole (\S+)$} $line -> value]} { dict set figures $mode $corner whole $value }
            if {[regexp {^PORTS (\S+) (\S+) (\S+) (\S+) ?(.*)$} $line -> part side slack pin untimed]} {
                dict set figures $mode $corner $part $side [list $slack $pin $untimed]
            }
            if {$line eq "SESSION COMPLETE"} { set complete 1 }
        }
        close $file
        if {$status || !$complete} {
            puts "RECORD $record_name FAIL session $mode $corner failed ($log)"
            exit 1
        }
    }
}
unset ::env(FLAT_SESSION)

if {[fingerprint $data] ne $before} {
    puts "RECORD $record_name FAIL sign-off data changed during the sessions, run again"
    exit 1
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
# Printed as an RST simple table. RECORD_RUN, when given, fills a Run column.
set run [expr {[info exists ::env(RECORD_RUN)] ? $::env(RECORD_RUN) : ""}]
set rows {}
foreach part $::flat_parts {
    foreach mode $modes {
        foreach side {inputs outputs} {
            set row [list $part $mode $side]
            foreach corner [dict keys $delays] {
                lassign [dict get $figures $mode $corner $part $side] slack pin
                if {$slack eq "INF"} {
                    lappend row untimed -
                } else {
                    lappend row [format %.2f $slack] $pin
                }
            }
            if {$run ne ""} { lappend row $run }
            lappend rows $row
        }
    }
}

set headers {{Placement {}} {Mode {}} {Ports {}} {{Setup at} {SS (ps)}} {Pin {}} {{Hold at} {FF (ps)}} {Pin {}}}
if {$run ne ""} { lappend headers {Run {}} }
set widths {}
for {set column 0} {$column < [llength $headers]} {incr column} {
    set width [tcl::mathfunc::max {*}[lmap text [lindex $headers $column] {string length $text}]]
    foreach row $rows { set width [expr {max($width, [string length [lindex $row $column]])}] }
    lappend widths $width
}
proc table_line {widths cells} {
    set text {}
    foreach width $widths cell $cells { lappend text [format %-*s $width $cell] }
    return [string trimright [join $text {  }]]
}
set rule [table_line $widths [lmap width $widths {string repeat = $width}]]

# RECORD_SHEET, when given, names an RST file that gets the table alone, for
# the interface specification to include.
if {[info exists ::env(RECORD_SHEET)] && $::env(RECORD_SHEET) ne ""} {
    set sheet [open $::env(RECORD_SHEET) w]
    puts $sheet ".. Generated by make record-partition_port_slack (scripts/records/partition_port_slack.tcl)"
    puts $sheet ".. from flat timing of both levels' sign-off data[expr {$run ne "" ? ", run $run" : ""}]. Do not edit."
    puts $sheet ""
    puts $sheet $rule
    puts $sheet [table_line $widths [lmap header $headers {lindex $header 0}]]
    puts $sheet [table_line $widths [lmap header $headers {lindex $header 1}]]
    puts $sheet $rule
    foreach row $rows { puts $sheet [table_line $widths $row] }
    puts $sheet $rule
    close $sheet
}

puts "The worst slack of the paths through the partition's inputs (sp_*, rst_n, scan_en,"
puts "scan_in) and outputs (dec_*, scan_out) in each placement is listed below, setup at SS"
puts "and hold at FF, from flat timing of both final netlists with the sign-off SPEF of each copy."
puts ""
puts $rule
puts [table_line $widths [lmap header $headers {lindex $header 0}]]
puts [table_line $widths [lmap header $headers {lindex $header 1}]]
puts $rule
foreach row $rows { puts [table_line $widths $row] }
puts $rule

# ----------------------------------------------------------------------------
# Untimed ports and whole-design slack
# ----------------------------------------------------------------------------
puts ""
foreach mode $modes {
    foreach corner [dict keys $delays] {
        foreach part $::flat_parts {
            foreach side {inputs outputs} {
                set untimed [lindex [dict get $figures $mode $corner $part $side] 2]
                if {[llength $untimed]} {
                    puts [format "%-6s %-3s %-8s %-7s %3d untimed: %s" $mode $corner $part $side [llength $untimed] \
                              [join [lrange $untimed 0 5] { }][expr {[llength $untimed] > 6 ? " ..." : ""}]]
                }
            }
        }
        puts [format "%-6s %-3s worst %s slack of the whole design %.2f ps" $mode $corner \
                  [expr {[dict get $delays $corner] eq "max" ? "setup" : "hold"}] [dict get $figures $mode $corner whole]]
    }
}
puts ""
puts "RECORD $record_name complete"
