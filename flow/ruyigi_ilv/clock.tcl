# ============================================================================
# clock.tcl : partition branch, level balance, repair and trunk rule
# ============================================================================

source [file join [file dirname [info script]] clock_levels.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A clock buffer placed at (x, y) in DBU, fed from a net, driving a new net.
proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

# Evenly spaced stops from a (left out) to b (included), at most step apart.
proc stops {a b step} {
    set count [expr {max(1, int(ceil(abs($b - $a) / double($step))))}]
    set found {}
    for {set i 1} {$i <= $count} {incr i} {
        lappend found [expr {round($a + ($b - $a) * $i / double($count))}]
    }
    return $found
}

proc settle {} {
    detailed_placement
    estimate_parasitics -placement
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Partition branch
# ============================================================================
# The clock port stands in the middle of the spine's south edge, and each
# partition's clock pin in the middle of its spine-side edge. A chain of
# repeaters runs north along the spine's centre line from the port to the
# channel between the pairs, where it splits. One chain runs on north to the
# level of the north pair's pins and one back south to the south pair's, so
# both pairs are reached through the same number of repeaters and the same
# length of wire. The last repeater of each chain drives its pair's pins.
set port_net [[$block findBTerm clk] getNet]
set spine_inputs {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} { lappend spine_inputs $iterm }
}
if {![llength $spine_inputs]} {
    utl::error FLW 944 "clock tree: the clock port drives no tree"
}

lassign [box_centre [[$block findBTerm clk] getBBox]] port_x port_y
set core_y0 [[$block getCoreArea] yMin]
set ::repeater BUFx12_ASAP7_75t_L
set ::repeater_count 0
set repeater_step [to_dbu 100.0]

set pairs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ilv_part"} continue
    set name [$inst getName]
    if {[[$inst findITerm clk] getNet] ne "NULL"} {
        utl::error FLW 949 "clock tree: $name/clk is still on a net"
    }
    lassign [box_centre [[$inst findITerm clk] getBBox]] pin_x pin_y
    dict lappend pairs $pin_y $name
}
set levels [lsort -integer [dict keys $pairs]]
if {[llength $levels] != 2} {
    utl::error FLW 955 "clock tree: expected the partitions' pins at two heights, found $levels"
}
lassign $levels south_y north_y
set middle_y [expr {($south_y + $north_y) / 2}]

proc repeater_chain {net x from to step} {
    foreach y [stops $from $to $step] {
        set net [clock_buffer clock_part_repeater_$::repeater_count $::repeater $x $y $net]
        incr ::repeater_count
    }
    return $net
}

set root_y [expr {$core_y0 + [to_dbu 1.0]}]
set net [clock_buffer clock_part_root $::repeater $port_x $root_y $port_net]
set split_net [repeater_chain $net $port_x $root_y $middle_y $repeater_step]
set ends [dict create \
    $south_y [repeater_chain $split_net $port_x $middle_y $south_y $repeater_step] \
    $north_y [repeater_chain $split_net $port_x $middle_y $north_y $repeater_step]]
dict for {level net} $ends {
    foreach name [dict get $pairs $level] {
        [[$block findInst $name] findITerm clk] connect $net
    }
}
settle
utl::info FLW 945 "clock tree: partition branch of $::repeater_count repeaters"

# ----------------------------------------------------------------------------
# Partition pins against each other
# ----------------------------------------------------------------------------
# The branch is symmetric, and placement leaves small differences. An early
# pin gets a buffer ahead of it, until all four lie within the tolerance of
# the latest.
set pin_tolerance 5.0
set added 0
foreach round {1 2 3 4 5 6} {
    sta::worst_slack_cmd max
    set latest 0.0
    foreach pin [partition_pins] { set latest [expr {max($latest, [late_arrival $pin slow])}] }
    set early 0
    foreach pin [partition_pins] {
        set gap [expr {$latest - [late_arrival $pin slow]}]
        if {$gap <= $pin_tolerance} continue
        incr early
        lassign [box_centre [[sta::sta_to_db_pin $pin] getBBox]] x y
        set x [expr {$x < $port_x ? $x + [to_dbu 2.0] : $x - [to_dbu 4.0]}]
        set cell [expr {$gap > 20.0 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
        insert_buffer -buffer_cell $cell -load_pins [list $pin] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clock_part_balance_$added -net_name clock_part_balance_net_$added
        incr added
    }
    if {!$early} break
    settle
}
utl::info FLW 946 "clock tree: $added buffers balance the partition pins"

# ============================================================================
# Spine branches
# ============================================================================
# The tree builder balances the 17 clock gates' branches against each other
# and against the ungated flip-flops only coarsely, and clusters a few far
# ungated flip-flops onto one long leaf, which comes latest. The target is
# the latest gate's branch. An ungated flip-flop later than that is hung on
# a buffer of its own beside it, fed from the nearest net of the ungated
# tree that arrives early enough. Then every branch that comes early gets
# buffers in front of its gate's clock pin (or its leaf buffer), about one
# for every 23 ps that it lacks. The target stays fixed, so that a branch
# that overshoots does not raise the others.
proc branch_root {inst} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} { return "NULL" }
    set gate $driver
    while {$gate ne "NULL" && [regexp {^(BUF|HB)} [[[$gate getInst] getMaster] getName]]} {
        set gate [[[[$gate getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$gate ne "NULL" && [string match ICG* [[[$gate getInst] getMaster] getName]]} {
        return [[$gate getInst] findITerm CLK]
    }
    if {[regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        return [[$driver getInst] findITerm A]
    }
    return "NULL"
}

# Branches {root name {flop pins}}, the gated ones apart
proc spine_branches {} {
    set branches [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set root [branch_root $inst]
        if {$root ne "NULL"} { dict lappend branches [$root getName] [sta::find_pin "[$inst getName]/CLK"] }
    }
    return $branches
}

sta::worst_slack_cmd max
set branches [spine_branches]
set means [dict map {root pins} $branches { mean_late_arrival $pins slow }]
set out [open $::env(REPORTS_DIR)/4_clock_branches.rpt w]
puts $out "spine branches from the tree builder: root, flip-flops, mean late arrival at the slow corner in ps"
dict for {root mean} $means {
    puts $out [format "%-60s %5d %8.1f" $root [llength [dict get $branches $root]] $mean]
}
close $out
set target 0.0
dict for {root mean} $means {
    if {[string match */CLK $root]} { set target [expr {max($target, $mean)}] }
}

# Nets of the ungated tree, each with its driver's output
set free_nets {}
set queue [list $port_net]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [string match clock_part_* [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        lappend free_nets [list $output "[$inst getName]/Y"]
        lappend queue $output
    }
}

set branch_tolerance 10.0
set rehung 0
set leaf_allowance 45.0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set root [branch_root $inst]
    if {$root eq "NULL" || [string match */CLK [$root getName]]} continue
    set pin [sta::find_pin "[$inst getName]/CLK"]
    if {[late_arrival $pin slow] <= $target + $branch_tolerance} continue
    lassign [box_centre [$inst getBBox]] x y
    set best ""
    foreach entry $free_nets {
        lassign $entry net driver
        if {[late_arrival [sta::find_pin $driver] slow] > $target - $leaf_allowance} continue
        lassign [box_centre [[$net getFirstOutput] getBBox]] net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} continue
    [$inst findITerm CLK] disconnect
    set leaf_net [clock_buffer clock_free_leaf_$rehung BUFx4_ASAP7_75t_L $x $y $best]
    [$inst findITerm CLK] connect $leaf_net
    incr rehung
}
if {$rehung} { settle }
utl::info FLW 957 [format "clock tree: %d late ungated flip-flops on leaves of their own, target %.1f ps (slow)" \
    $rehung $target]

set added 0
foreach round {1 2 3 4} {
    sta::worst_slack_cmd max
    set branches [spine_branches]
    set early 0
    dict for {root pins} $branches {
        set gap [expr {$target - [mean_late_arrival $pins slow]}]
        if {$gap <= $branch_tolerance} continue
        incr early
        lassign [box_centre [[sta::sta_to_db_pin [sta::find_pin $root]] getBBox]] x y
        # About 23 ps for a BUFx4 and 18 ps for a BUFx2 at the slow corner
        set cells [lrepeat [expr {int($gap / 23.0)}] BUFx4_ASAP7_75t_L]
        if {$gap - 23.0 * [llength $cells] > $branch_tolerance} { lappend cells BUFx2_ASAP7_75t_L }
        foreach cell $cells {
            insert_buffer -buffer_cell $cell -load_pins [list [sta::find_pin $root]] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name clock_branch_balance_$added -net_name clock_branch_balance_net_$added
            incr added
        }
    }
    if {!$early} break
    settle
}
utl::info FLW 954 [format "clock tree: %d buffers balance the spine's branches towards %.1f ps (slow)" \
    $added $target]

# ============================================================================
# Spine against the partitions' leaves
# ============================================================================
# The spine's flip-flops are balanced to the partitions' own flip-flops: their
# mean late arrival at the slow corner is brought to the pins' mean plus the
# partition's mean insertion from its view. The tree that the tree builder
# made for the spine is shorter, so delay goes in ahead of its root, beside
# the port. Should the spine come out later, the partition branch is delayed
# instead.
lassign [partition_insertion slow] inner_low inner_high
set inner [expr {($inner_low + $inner_high) / 2}]
set flops [spine_flop_pins]
set level_tolerance 8.0
set delay_cells [get_lib_cells {*/HB4xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
# The first cell on either side is a buffer that drives the tree's root,
# and the delay cells go ahead of it, so that each drives one small input.
set added 0
set spine_loads   [lmap iterm $spine_inputs {sta::find_pin [$iterm getName]}]
set part_loads    [list [sta::find_pin clock_part_root/A]]
for {set round 0} {$round < 40} {incr round} {
    sta::worst_slack_cmd max
    set wanted [expr {[mean_late_arrival [partition_pins] slow] + $inner}]
    set gap [expr {$wanted - [mean_late_arrival $flops slow]}]
    if {abs($gap) <= $level_tolerance} break
    set side [expr {$gap > 0 ? "spine" : "part"}]

    # A side's first cell is a BUFx4 of about 30 ps, so a smaller gap stays,
    # and once one side is delayed the other is left alone, so that the
    # loop cannot swing between them.
    if {![info exists first_cell($side)] && abs($gap) < 20.0} break
    if {[array size first_cell] && ![info exists first_cell($side)]} break
    set size [expr {abs($gap)}]
    set cell [expr {$size > 70.0 ? "HB4xp67_ASAP7_75t_L" : ($size > 30.0 ? "HB2xp67_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L")}]
    if {![info exists first_cell($side)]} { set cell BUFx4_ASAP7_75t_L }
    insert_buffer -buffer_cell $cell -load_pins [set ${side}_loads] \
        -location [list [expr {double($port_x) / $dbu}] [expr {double($core_y0) / $dbu + 1.5}]] \
        -buffer_name clock_level_delay_$added -net_name clock_level_delay_net_$added
    # insert_buffer appends a number to the name, so the new cell is found
    # as the driver of its load.
    set load [sta::sta_to_db_pin [lindex [set ${side}_loads] 0]]
    set first_cell($side) [[[$load getNet] getFirstOutput] getInst]
    set ${side}_loads [list [sta::find_pin "[$first_cell($side) getName]/A"]]
    incr added
    estimate_parasitics -placement
}
set_dont_use $delay_cells
settle
sta::worst_slack_cmd max
utl::info FLW 947 [format "clock tree: %d delay cells, spine at %.1f ps against %.1f ps wanted (slow)" $added \
    [mean_late_arrival $flops slow] [expr {[mean_late_arrival [partition_pins] slow] + $inner}]]
global_connect

# ============================================================================
# Constraints against the built tree
# ============================================================================
# Port budgets count from the tree's mean arrival, which exists only now, so
# the constraints are read again. ORFS has unset SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. .. sdc ruyigi_ilv.flow.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

top_clock_report $::env(REPORTS_DIR)/4_clock_before_repair.rpt

# ============================================================================
# Timing repair
# ============================================================================
repair_timing_helper -setup

# Hold buffers are RVT delay cells, which give the most delay for their area
# and leakage. The platform bars RVT and the weak (xp) cells everywhere else.
set hold_buffers [get_lib_cells {*/HB*xp67_ASAP7_75t_R */BUFx2_ASAP7_75t_R}]
unset_dont_use $hold_buffers
repair_timing_helper -hold
set_dont_use $hold_buffers

settle
global_connect

top_clock_report $::env(REPORTS_DIR)/4_clock.rpt

# ============================================================================
# Trunk rule
# ============================================================================
# Nets that reach no register are the trunk: the partition branch, the delay
# ahead of the spine's tree and the tree's upper levels. They get five times
# the minimum width and the wide-wire spacing. Twice the width is an even
# multiple of the minimum, which the deck forbids (M5.W.3 to M7.W.3), and
# five times is the next width of the technology's width table.
create_ndr -name clock_trunk -width {M5 0.120 M6 0.160 M7 0.160} -spacing {M5 0.072 M6 0.072 M7 0.072}
set rule [$block findNonDefaultRule clock_trunk]

set trunks 0
set leaf_nets 0
set queue [list $port_net]
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} continue
    $net setSigType CLOCK
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            lappend queue [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master]} {
            incr sinks
            if {[[$iterm getMTerm] getName] eq "CLK"} { lappend queue [[$inst findITerm GCLK] getNet] }
        } elseif {$master ne "ilv_part"} {
            incr sinks
        }
    }
    if {$sinks} {
        incr leaf_nets
    } else {
        $net setNonDefaultRule $rule
        incr trunks
    }
}
utl::info FLW 948 "clock tree: $trunks trunk nets with rule clock_trunk, $leaf_nets leaf nets"
