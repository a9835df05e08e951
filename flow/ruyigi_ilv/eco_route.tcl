# ============================================================================
# eco_route.tcl : detailed route of the second ECO round
# ============================================================================
# Routes the nets that eco_timing.tcl left without wires, in the database
# that it wrote, and places the fillers again. The router can stop on a pin
# of an untouched cell that has no access point beside the new cells
# (DRT-1231); the make rule then appends that pin to ECO_ACCESS_PINS and
# runs this again, and the nets of the listed pins' cells lose their wires
# too, as the router needs them to.
#
# Misses that the router leaves after 20 rounds are on wires that it keeps
# tearing up and laying back the same way: in the first attempt at R11, the
# wide M5 wire of the register tree's net clknet_2_0_0_u_cfg/entry_clk,
# which the router had torn up beside the new cells, kept a corner that was
# not rectangular (Rect Only) for 39 rounds. The nets named in those misses
# then lose their wires, and their wide-wire rule, and are routed once more.
#
# Environment: ECO_ACCESS_PINS (a file, one pin a line, may be absent).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_placed.odb 5_4_eco_placed.sdc

set block [ord::get_db_block]

# The router prints names with escaped brackets; the database may hold
# either form.
proc find_cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {\\ {}} $name]]
    }
    return $inst
}

if {[file exists $::env(ECO_ACCESS_PINS)]} {
    set file [open $::env(ECO_ACCESS_PINS) r]
    set pins [split [string trim [read $file]] \n]
    close $file
    foreach pin $pins {
        set cut [string last / $pin]
        set inst [find_cell [string range $pin 0 [expr {$cut - 1}]]]
        if {$inst eq "NULL"} {
            utl::error FLW 971 "The router named pin $pin, whose cell the database does not have."
        }
        set cleared 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr cleared
            }
        }
        utl::info FLW 972 "pin $pin without an access point: $cleared nets of [$inst getName] lose their wires"
    }
}

set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -verbose 1 -drc_report_iter_step 5]
foreach {variable flag} {dbProcessNode -db_process_node VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                         VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        lappend route_args $flag $::env($variable)
    }
}
detailed_route {*}$route_args -droute_end_iter 20

proc missed_nets {report} {
    set names {}
    if {![file exists $report]} { return $names }
    set file [open $report r]
    foreach line [split [read $file] \n] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        # Split on spaces, not as a Tcl list, which would drop the escapes
        # that the database's names hold (clknet_2_0_0_u_cfg\/entry_clk).
        foreach source [split [string trim $sources] " "] {
            if {[regexp {^net:(.+)$} $source -> name]} {
                if {$name ni $names && $name ni {VDD VSS}} { lappend names $name }
            }
        }
    }
    close $file
    return $names
}

set missed [missed_nets $::env(REPORTS_DIR)/5_route_drc.rpt]
if {[llength $missed]} {
    foreach name $missed {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
        if {$net eq "NULL"} {
            utl::error FLW 973 "The rule report names net $name, which the database does not have."
        }
        if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    utl::info FLW 974 "[llength $missed] nets with misses after 20 rounds routed again: [join $missed { }]"
    detailed_route {*}$route_args
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
