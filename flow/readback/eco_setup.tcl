# ============================================================================
# eco_setup.tcl : setup and slew of the ECO on its extracted route
# ============================================================================
# Environment: ECO_SETUP_IN and ECO_SETUP_OUT (databases in RESULTS_DIR),
# ECO_SETUP_SPEF (the extraction of the input), ECO_SETUP_TARGET (ps),
# ECO_FLOW_SDC, ECO_ROUTE_END_ITER, ECO_REPORT, ECO_RESTORE_TCL (released
# wires of nets to restore, from restore_wires.py), ECO_HOLD_TRUNKS (the
# procedures of hold_trunks.tcl), ECO_FREE_PINS (pins whose nets lose their
# wires first; the router's DRT-1231 adds to it). The router's misses go to
# REPORTS_DIR/5_setup_drc.rpt. With ECO_SETUP_DRY=1 the session reports
# what it would change and writes nothing.
#
# The placement stage repairs the new logic before it has wires, and its
# timing reads the new nets without wire load: it reads the released
# route's extraction again after the placement's estimate, and the new
# nets, which the extraction does not name, are then timed with their pin
# loads alone. Its weakest new cells (INVx1, BUFx2, AO221x1) thus came to
# drive 15 to 27 fF of routed wire, and R20's route read -83.6 ps of setup
# at SS into st_data, where the placement stage had read +330.8 ps. Here
# every net has its routed extraction:
#
# - each new combinational cell on a path under the target takes the drive
#   strength of its own function and threshold voltage that does most for
#   those paths, as long as no other path of the design falls below the
#   target or below where it stood, and hold stays where it stood;
# - each net over its slew limit (one pass) whose driver is a released cell gives its
#   loads to a buffer beside the driver, since released cells keep their
#   size; a new driver is sized like the cells above;
# - each released path still under the target, with no new cell to size,
#   gets a strong buffer beside the driver of its longest wire, which then
#   drives that wire in the driver's place.
#
# Resized and new cells are legalized with every other cell held, and only
# the nets on their pins are routed again.
#
# The router runs with the released clock trunk held at its true width
# (hold_trunks.tcl): the earlier stages' router sessions read it at the
# default width and left new wires too close to it, which this session's
# router, seeing them as misses, routes again. Nets whose pin stubs an
# earlier session widened get their released wires back first.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SETUP_IN) [file rootname $::env(ECO_SETUP_IN)].sdc
source $::env(ECO_HOLD_TRUNKS)

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) a]
proc note {text} {
    puts $::report $text
    flush $::report
    utl::info FLW 970 $text
}

set ::clock_tree_built 1
read_sdc $::env(ECO_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SETUP_SPEF)
}
set target [expr {$::env(ECO_SETUP_TARGET) * 1e-12}]

# Released wires back on the nets that an earlier session widened
rb_restore_wires $block $::env(ECO_RESTORE_TCL)

# The incremental global route starts ahead of every edit, so that it
# knows each new net: a buffer's net made before it started, under a
# module's name, was left without guides or wires in R20.
remove_fillers
set grt_args {-congestion_iterations 5 -critical_nets_percentage 0}
global_route -start_incremental {*}$grt_args

# The ECO's own cells: the patch (rb__), branch, hold and slew buffers
# (rb_), and nothing of the release.
proc is_new {inst} {
    return [string match *rb_* [$inst getName]]
}
set new_count 0
foreach inst [$block getInsts] {
    if {[is_new $inst]} { incr new_count }
}
note "setup: $new_count cells of the ECO found by name"

proc ps {value} { return [format %.1f [expr {$value * 1e12}]] }
proc wns {} { return [sta::worst_slack_cmd max] }
proc whs {} { return [sta::worst_slack_cmd min] }

# Stronger cells of the same function and threshold voltage (the same name
# but its drive), the four next by area; the platform's barred sizes (xp,
# x1p) stay out.
proc stronger {master} {
    if {![regexp {^([A-Za-z0-9]+?)x[0-9]+f?(_ASAP7_75t_[A-Z]+)$} $master -> family suffix]} { return {} }
    set area [get_property [lindex [get_lib_cells $master] 0] area]
    set found [dict create]
    foreach cell [get_lib_cells ${family}x*$suffix] {
        set name [get_name $cell]
        if {![regexp "^${family}x\[0-9\]+f?$suffix\$" $name]} continue
        if {[string match *xp* $name] || [string match *x1p* $name]} continue
        set cell_area [get_property $cell area]
        if {$cell_area > $area} { dict set found $name $cell_area }
    }
    set sorted [lsort -real -stride 2 -index 1 $found]
    return [lrange [dict keys $sorted] 0 3]
}

# Sum of the misses against the target over the given endpoint pins, in ps
proc shortfall {pins} {
    set sum 0.0
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack]} continue
        if {$slack < $::env(ECO_SETUP_TARGET)} {
            set sum [expr {$sum + $::env(ECO_SETUP_TARGET) - $slack}]
        }
    }
    return $sum
}

set resized [dict create]
# With endpoint pins, the size that most lowers their shortfall; without,
# the next size up. Either must keep the design's worst setup at or above
# the lower of the target and where it stood, and its worst hold at or
# above the lower of zero and where it stood.
proc size_cell {inst pins} {
    set sta_inst [sta::find_instance [$inst getName]]
    set master [[$inst getMaster] getName]
    set best $master
    set best_miss [shortfall $pins]
    set wns_before [wns]
    set whs_before [whs]
    foreach candidate [stronger $master] {
        replace_cell $sta_inst $candidate
        set miss [shortfall $pins]
        set ok [expr {[wns] >= min($wns_before, $::target) && [whs] >= min($whs_before, 0.0)}]
        if {$ok && [llength $pins] == 0} {
            set best $candidate
            break
        }
        if {$ok && $miss < $best_miss - 0.1} {
            set best $candidate
            set best_miss $miss
        }
    }
    replace_cell $sta_inst $best
    if {$best ne $master} {
        if {![dict exists $::resized [$inst getName]]} {
            dict set ::resized [$inst getName] $master
        }
        return 1
    }
    return 0
}

note "setup: before, worst setup [ps [wns]] ps, worst hold [ps [whs]] ps (this session's two corners)"
for {set round 1} {$round <= 6} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $::env(ECO_SETUP_TARGET)]
    if {![llength $paths]} break
    set endpoints {}
    set cells {}
    foreach path $paths {
        lappend endpoints [get_property $path endpoint]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set inst [[sta::sta_to_db_pin $pin] getInst]
            if {![is_new $inst] || [[$inst getMaster] isSequential]} continue
            if {$inst ni $cells} { lappend cells $inst }
        }
    }
    set changed 0
    foreach inst $cells {
        incr changed [size_cell $inst $endpoints]
    }
    note "setup round $round: [llength $paths] endpoints under [ps $target] ps, [llength $cells] new cells on them, $changed resized; worst setup [ps [wns]] ps"
    if {!$changed} break
}

# Released paths under the target that have no new cell to size: the
# path's longest wire, from a released driver to one load, gets a strong
# buffer beside the driver, which takes over that load. R20's case is the
# released enable of a clock gate, u_in/u_gate_noise/u_icg/ENA, whose
# 120 um wire (67.7 ps at SS, from a NAND2x2) lost 8 ps of slack to the
# ECO's later spine clock tree, from which the port budgets count. A BUFx4
# placed halfway along the wire (R20's third run) made it worse once
# routed: the NAND2x2 still drove half the wire (77.0 ps) and the buffer
# added 12.2 ps. Beside the driver, the NAND2x2 drives only the buffer's
# pin. The new nets have no wire load in this session, so the corner checks
# after routing judge the result.
set wire_count 0
set ::rb_wire_buffer BUFx6f_ASAP7_75t_L
set paths [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
    -slack_max $::env(ECO_SETUP_TARGET)]
set buffered {}
foreach path $paths {
    set previous ""
    set previous_arrival 0.0
    set longest ""
    set longest_delay 0.0
    set new_on_path 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [is_new [$iterm getInst]]} { set new_on_path 1 }
        if {$previous ne "" && [get_property $pin direction] eq "input" && $iterm ne "NULL"
            && [get_property $previous direction] eq "output"} {
            set delay [expr {$arrival - $previous_arrival}]
            if {$delay > $longest_delay} {
                set longest [list $previous $pin]
                set longest_delay $delay
            }
        }
        set previous $pin
        set previous_arrival $arrival
    }
    if {$new_on_path || $longest eq "" || $longest_delay < 20.0} continue
    lassign $longest driver_pin load_pin
    set driver [sta::sta_to_db_pin $driver_pin]
    set load [sta::sta_to_db_pin $load_pin]
    if {$driver eq "NULL" || [[$driver getInst] getMaster] eq "NULL" || [[[$driver getInst] getMaster] isSequential]} continue
    set load_name [get_full_name $load_pin]
    if {$load_name in $buffered} continue
    lappend buffered $load_name
    lassign [[$driver getInst] getLocation] x0 y0
    set x [ord::dbu_to_microns $x0]
    set y [ord::dbu_to_microns $y0]
    insert_buffer -buffer_cell $::rb_wire_buffer -load_pins [list $load_pin] -location [list $x $y] \
        -buffer_name rb_wire_$wire_count -net_name rb_wire_net_$wire_count
    note "wire: [get_full_name $driver_pin] to $load_name, [format %.1f $longest_delay] ps of wire on a released path at [format %.1f [get_property $path slack]] ps, takes a $::rb_wire_buffer beside the driver at ($x, $y) um"
    incr wire_count
}

# Slew, in one pass: a buffered net keeps its routed extraction in this
# session, so its misses are judged by the corner checks after routing.
set slew_count 0
if {[sta::max_slew_violation_count] > 0} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 1
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    if {![llength $pins]} {
        utl::error FLW 971 "[sta::max_slew_violation_count] slew misses, none read from the report."
    }
    set nets {}
    foreach name $pins {
        set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
        if {$net ni $nets} { lappend nets $net }
    }
    foreach net $nets {
        set driver NULL
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads [sta::find_pin [$iterm getName]]
            }
        }
        if {$driver eq "NULL" || ![llength $loads]} {
            utl::error FLW 972 "Net [$net getName] over its slew limit has no driving cell or no load."
        }
        set inst [$driver getInst]
        if {[is_new $inst]} {
            set changed [size_cell $inst {}]
            note "slew: net [$net getName] of new cell [$inst getName]: resized $changed"
            continue
        }
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name rb_slew_$slew_count -net_name rb_slew_net_$slew_count
        note "slew: net [$net getName] of released cell [$inst getName] gives [llength $loads] loads to rb_slew_$slew_count"
        incr slew_count
    }
}
# New nets (slew buffers) have no wire load in this session until routed.
note "setup: after, worst setup [ps [wns]] ps, worst hold [ps [whs]] ps, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses, [dict size $resized] cells resized, $wire_count wire buffers, $slew_count slew buffers"
dict for {name master} $resized {
    note "resized $name $master -> [[[$block findInst $name] getMaster] getName]"
}

if {[info exists ::env(ECO_SETUP_DRY)] && $::env(ECO_SETUP_DRY)} {
    close $report
    exit 0
}
# Without a change to the cells the router still runs: it repairs the
# earlier stages' wires beside the held trunk.

# Legalize the changed cells with every other cell held, and route the nets
# on their pins again.
# insert_buffer appends a number to the name it is given, so the slew
# buffers are found by their prefix, under the load's module or not.
# Earlier stages leave every cell FIRM.
set moving {}
dict for {name master} $resized { lappend moving $name }
foreach inst [$block getInsts] {
    if {[string match *rb_slew_* [$inst getName]] || [string match *rb_wire_* [$inst getName]]} {
        lappend moving [$inst getName]
    }
}
if {[llength $moving] != [dict size $resized] + $slew_count + $wire_count} {
    utl::error FLW 974 "[llength $moving] cells to legalize, [expr {[dict size $resized] + $slew_count + $wire_count}] expected."
}
foreach inst [$block getInsts] {
    if {[$inst getName] in $moving} {
        $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
    }
}
detailed_placement
check_placement -verbose
set touched [dict create]
foreach name $moving {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
# Released pins that lost their access point in an earlier attempt of this
# stage (DRT-1231): their nets lose their wires too.
set free_pins {}
set stream [open $::env(ECO_FREE_PINS) r]
foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend free_pins $line }
}
close $stream
foreach pin $free_pins {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 976 "Pin $pin of an earlier attempt is not in the database."
    }
    set net [[$inst findITerm $pin_name] getNet]
    dict set touched [$net getName] $net
    note "net [$net getName] of pin $pin loses its wires"
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
note "setup: [dict size $touched] nets routed again"
global_route -end_incremental {*}$grt_args

set route_args [list -output_drc $::env(REPORTS_DIR)/5_setup_drc.rpt -verbose 1 \
    -droute_end_iter $::env(ECO_ROUTE_END_ITER)]
if {[info exists ::env(dbProcessNode)] && $::env(dbProcessNode) ne ""} {
    lappend route_args -db_process_node $::env(dbProcessNode)
}
if {[info exists ::env(VIA_IN_PIN_MIN_LAYER)] && $::env(VIA_IN_PIN_MIN_LAYER) ne ""} {
    lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[info exists ::env(VIA_IN_PIN_MAX_LAYER)] && $::env(VIA_IN_PIN_MAX_LAYER) ne ""} {
    lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
# A released pin that loses its access point stops the router (DRT-1231)
# before it writes anything: the pins it named go to ECO_FREE_PINS and the
# session ends with code 3 for make to start the next attempt.
rb_hold_trunks $block
set log_file [file join $::env(LOG_DIR) 5_6_readback_setup.log]
set log_start [expr {[file exists $log_file] ? [file size $log_file] : 0}]
if {[catch {detailed_route {*}$route_args} message]} {
    set text ""
    if {[file exists $log_file]} {
        set stream [open $log_file r]
        seek $stream $log_start
        set text [read $stream]
        close $stream
    }
    set found {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        if {$pin ni $free_pins && $pin ni $found} { lappend found $pin }
    }
    if {![string match *DRT-1231* $message] || [llength $found] == 0} {
        utl::error FLW 977 "Detailed route failed: $message"
    }
    set stream [open $::env(ECO_FREE_PINS) a]
    foreach pin $found {
        puts $stream $pin
        note "pin $pin had no access point"
    }
    close $stream
    close $report
    exit 3
}
rb_release_trunks

# Every signal net with two pins or more must have wires: the router does
# not count a net it never routed as a miss.
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} {
    utl::error FLW 975 "[llength $unrouted] nets have no wires after routing: [lrange $unrouted 0 9]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_SETUP_OUT)
orfs_write_sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_SETUP_OUT)].sdc
close $report
