# ============================================================================
# report_scan_enable.tcl : scan enable tree, arrival and slew at SS
# ============================================================================

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
# A report left from an earlier run must not pass for this one.
file delete -force $::env(REPORT_FILE)
read_db $::env(REPORT_ODB)

# Any mode's file serves. Arrivals count from the scan_en port, so neither
# its input delay nor the clock's state moves them, but a case analysis on
# scan_en would remove the tree, so it is taken off.
read_sdc $::env(REPORT_SDC)
unset_case_analysis [get_ports scan_en]

if {[info exists ::env(REPORT_SPEF)]} {
    set parasitics $::env(REPORT_SPEF)
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(REPORT_SPEF)
    }
} else {
    set parasitics "placement estimate"
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}
sta::worst_slack_cmd max

# ============================================================================
# Tree
# ============================================================================
# The tree runs from the port through buffers and inverters. Every other
# load ends it: the SE pins of scan flip-flops and clock gates, and the
# partitions' scan_en pins.
set port_pin [sta::get_port_pin [get_ports scan_en]]
set port_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set tree_pins {}
set ends {}
set repeaters 0
set nets [list [get_nets [$port_net getName]]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        lappend tree_pins $pin
        set cell [get_property [$pin instance] liberty_cell]
        if {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} {
            incr repeaters
            foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
                lappend tree_pins $output
                lappend nets [$output net]
            }
            continue
        }
        lappend ends $pin
    }
}
if {![llength $ends]} { error "scan_en reaches no SE pin" }

# ============================================================================
# Arrival and slew at the slow corner
# ============================================================================
set slow slow
set scene [sta::find_scene $slow]

# Latest arrival of either edge at a pin, in ps, at the slow corner
proc late_arrival {pin} {
    set late ""
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[lindex [$path tag] 1] ne $::slow} continue
                set time [sta::time_sta_ui [$path arrival]]
                if {$late eq "" || $time > $late} { set late $time }
            }
            $paths finish
        }
    }
    return $late
}

proc worst_slew {pin} {
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set worst [expr {max($worst, [$vertex slew_scenes_string $edge [list $::scene] max 0 4])}]
        }
    }
    return $worst
}

set start [late_arrival $port_pin]
if {$start eq ""} { error "scan_en has no arrival at $slow" }

set groups [dict create flops {} gates {} partitions {} other {}]
foreach pin $ends {
    set master [get_property [$pin instance] ref_name]
    switch -glob -- $master {
        SDF*     { set group flops }
        ICG*     { set group gates }
        ilv_part { set group partitions }
        default  { set group other }
    }
    set arrival [late_arrival $pin]
    if {$arrival ne ""} { set arrival [expr {$arrival - $start}] }
    dict lappend groups $group [list $pin $arrival [worst_slew $pin]]
}

set tree_slew 0.0
set tree_slew_pin ""
foreach pin $tree_pins {
    set slew [worst_slew $pin]
    if {$slew > $tree_slew} {
        set tree_slew $slew
        set tree_slew_pin [get_full_name $pin]
    }
}

# ============================================================================
# Report
# ============================================================================
set report [open $::env(REPORT_FILE) w]
puts $report "database    $::env(REPORT_ODB)"
puts $report "constraints $::env(REPORT_SDC)"
puts $report "parasitics  $parasitics"
puts $report "corner      $slow (SS), arrivals from the scan_en port"
puts $report ""
puts $report [format "%-20s %6d" "repeaters" $repeaters]
puts $report [format "%-20s %6d" "end pins" [llength $ends]]
puts $report ""
puts $report [format "%-12s %6s %8s %8s %8s  %s" group pins untimed arrival slew "latest pin"]
set worst_arrival ""
set worst_pin ""
dict for {group entries} $groups {
    if {![llength $entries]} continue
    set late ""
    set late_pin ""
    set slew 0.0
    set untimed 0
    foreach entry $entries {
        lassign $entry pin arrival pin_slew
        set slew [expr {max($slew, $pin_slew)}]
        if {$arrival eq ""} {
            incr untimed
            continue
        }
        if {$late eq "" || $arrival > $late} {
            set late $arrival
            set late_pin [get_full_name $pin]
        }
    }
    if {$late eq ""} {
        puts $report [format "%-12s %6d %8d %8s %8.1f" $group [llength $entries] $untimed - $slew]
        continue
    }
    puts $report [format "%-12s %6d %8d %8.1f %8.1f  %s" $group [llength $entries] $untimed $late $slew $late_pin]
    if {$worst_arrival eq "" || $late > $worst_arrival} {
        set worst_arrival $late
        set worst_pin $late_pin
    }
}

# Each partition's scan_en pin
if {[llength [dict get $groups partitions]]} { puts $report "" }
foreach entry [dict get $groups partitions] {
    lassign $entry pin arrival slew
    if {$arrival eq ""} {
        puts $report [format "%-20s %8s %8.1f" [get_full_name $pin] - $slew]
    } else {
        puts $report [format "%-20s %8.1f %8.1f" [get_full_name $pin] $arrival $slew]
    }
}

if {$worst_arrival eq ""} { error "no SE pin has an arrival at $slow" }

puts $report ""
puts $report [format "worst arrival  %8.1f ps  %s" $worst_arrival $worst_pin]
puts $report [format "worst slew     %8.1f ps  %s" $tree_slew $tree_slew_pin]
puts $report "\ncomplete"
close $report
