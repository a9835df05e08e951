# ============================================================================
# partition_hold_loss.tcl : hold lost at partition inputs, flat against view
# ============================================================================
#
# sta -no_init -exit scripts/records/partition_hold_loss.tcl, from the project's
# root, with the environment of the flat checks (CHECK_PART_OUT, CHECK_TOP_OUT,
# CHECK_STAGE=final and the placed stand-ins, which it refuses). Exits 1 when
# a session fails or any data is missing.

source [file join [file dirname [info script]] .. checks flat_design.tcl]

set record_name partition_hold_loss
set modes       {func shift}
set corners     {FF SS}
set view_roles  {SS slow FF fast}

# ============================================================================
# Session: one side, one mode, one corner
# ============================================================================
# The flat side reads both final netlists and every SPEF; the view side reads
# the top alone with ilv_part as its Liberty view, as the top's sign-off does.
# Each prints the hold slack of every partition input but clk, flat as the
# worst slack over the loads of the pin's net inside that partition.
if {[info exists ::env(FLAT_SESSION)]} {
    lassign $::env(FLAT_SESSION) mode corner
    set side $::env(PARTITION_HOLD_SIDE)
    set data $::env(FLAT_DATA)

    if {$side eq "flat"} {
        if {![flat_read $mode $corner $data]} { error "flat session without parasitics" }
    } else {
        foreach {part end} $::flat_lib_parts {
            foreach vt {LVT SLVT RVT} {
                read_liberty [file join $::flat_lib_dir asap7sc7p5t_${part}_${vt}_${corner}_nldm_$end]
            }
        }
        read_liberty [file join $::flat_lib_dir fakeram_256x64.lib]
        read_liberty [file join views ilv_part ilv_part_[dict get $view_roles $corner].lib]
        read_verilog [dict get $data TOP netlist]
        link_design ruyigi_ilv
        read_spef [dict get $data TOP spef $corner]
        set ::clock_tree_built 1
        source [file join sdc ruyigi_ilv.$mode.sdc]
        set_propagated_clock [all_clocks]
    }
    report_parasitic_annotation
    puts "RESULT setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]"
    puts "RESULT hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]"

    foreach part $::flat_parts {
        foreach pin [get_pins $part/*] {
            if {[get_property $pin direction] ne "input"} continue
            set name [get_full_name $pin]
            if {$name eq "$part/clk"} continue
            if {$side eq "view"} {
                puts "RESULT $name [get_property $pin slack_min]"
                continue
            }
            set worst INF
            set loads [$pin connected_pin_iterator]
            while {[$loads has_next]} {
                set load [$loads next]
                if {[$load is_hierarchical] || ![string match $part/* [get_full_name $load]]} continue
                if {[sta::pin_direction $load] ne "input"} continue
                set slack [get_property $load slack_min]
                if {$worst eq "INF" || ($slack ne "INF" && $slack < $worst)} { set worst $slack }
            }
            $loads finish
            puts "RESULT $name $worst"
        }
    }
    puts "SESSION COMPLETE"
    exit 0
}

# ============================================================================
# Driver
# ============================================================================
lassign [flat_data $corners] data misses
if {[llength $misses]} {
    puts "RECORD $record_name FAIL [join $misses {; }]"
    exit 1
}

set sessions {}
foreach mode $modes {
    foreach corner $corners { lappend sessions $mode $corner }
}
set slacks [dict create]
foreach side {view flat} {
    file mkdir [file join build checks $record_name $side]
    set ::env(PARTITION_HOLD_SIDE) $side
    lassign [flat_sessions [info script] $record_name/$side $data $sessions] results failed
    if {[llength $failed]} {
        puts "RECORD $record_name FAIL [join $failed {; }]"
        exit 1
    }
    foreach result $results {
        lassign $result mode corner values
        dict set slacks $side $mode $corner $values
    }
}

# Value at a fraction of a sorted list
proc quantile {sorted fraction} {
    return [lindex $sorted [expr {int(ceil($fraction * [llength $sorted])) - 1}]]
}

# ----------------------------------------------------------------------------
# Loss per placement
# ----------------------------------------------------------------------------
# Loss is the view's hold slack less the flat one at the same pin, so a
# positive loss is slack that flat timing does not see.
puts "Hold slack at the partitions' inputs in ps, the top's view-based timing against flat timing"
puts "(both final netlists, the sign-off SPEF per copy). Loss = view - flat."
puts ""
puts [format "%-8s %-6s %-3s %5s %7s %7s %7s %7s %7s %7s %8s %8s  %s" \
          placement mode corner pins worst median p90 p99 least mean "flat min" "view min" "pin of the worst loss"]
set histograms {}
set edges {0 5 10 15 20 25}
foreach mode $modes {
    foreach corner $corners {
        set view [dict get $slacks view $mode $corner]
        set flat [dict get $slacks flat $mode $corner]
        foreach part $::flat_parts {
            set losses {}
            set worst_loss ""
            set worst_pin ""
            set flat_min ""
            set view_min ""
            set untimed 0
            dict for {name view_slack} $view {
                if {![string match $part/* $name]} continue
                if {![dict exists $flat $name]} {
                    if {$view_slack ne "INF"} { error "flat session lacks $name" }
                    incr untimed
                    continue
                }
                set flat_slack [dict get $flat $name]
                if {$view_slack eq "INF" || $flat_slack eq "INF"} {
                    incr untimed
                    continue
                }
                set loss [expr {$view_slack - $flat_slack}]
                lappend losses $loss
                if {$worst_loss eq "" || $loss > $worst_loss} {
                    set worst_loss $loss
                    set worst_pin $name
                }
                if {$flat_min eq "" || $flat_slack < $flat_min} { set flat_min $flat_slack }
                if {$view_min eq "" || $view_slack < $view_min} { set view_min $view_slack }
            }
            if {![llength $losses]} { error "no timed input of $part in $mode at $corner" }
            set sorted [lsort -real $losses]
            set mean [expr {[tcl::mathop::+ {*}$losses] / [llength $losses]}]
            puts [format "%-8s %-6s %-3s %5d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %8.1f %8.1f  %s" \
                      $part $mode $corner [llength $losses] $worst_loss [quantile $sorted 0.5] \
                      [quantile $sorted 0.9] [quantile $sorted 0.99] [lindex $sorted 0] $mean \
                      $flat_min $view_min $worst_pin]
            if {$untimed} { puts [format "%-8s %-6s %-3s %5d inputs untimed on one side or both" $part $mode $corner $untimed] }

            set counts {}
            set lower -1e9
            foreach edge [concat $edges 1e9] {
                set count 0
                foreach loss $losses {
                    if {$loss >= $lower && $loss < $edge} { incr count }
                }
                lappend counts $count
                set lower $edge
            }
            lappend histograms [list $part $mode $corner $counts]
            dict lappend worst_by $mode/$corner $worst_loss
        }
    }
}

# ----------------------------------------------------------------------------
# Distribution
# ----------------------------------------------------------------------------
puts ""
puts "Inputs per band of loss in ps"
puts ""
puts [format "%-8s %-6s %-3s %6s %6s %6s %6s %6s %6s %6s" placement mode corner "< 0" "0-5" "5-10" "10-15" "15-20" "20-25" ">= 25"]
foreach entry $histograms {
    lassign $entry part mode corner counts
    puts [format "%-8s %-6s %-3s %6d %6d %6d %6d %6d %6d %6d" $part $mode $corner {*}$counts]
}

puts ""
puts "Worst loss over the four placements"
puts ""
dict for {key values} $worst_by {
    lassign [split $key /] mode corner
    set setup [dict get $slacks flat $mode $corner setup_wns]
    set hold  [dict get $slacks flat $mode $corner hold_wns]
    puts [format "%-6s %-3s %7.1f ps   (flat WNS setup %.1f ps, hold %.1f ps)" $mode $corner \
              [tcl::mathfunc::max {*}$values] $setup $hold]
}
puts ""
puts "RECORD $record_name complete"
