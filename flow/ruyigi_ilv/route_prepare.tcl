# ============================================================================
# route_prepare.tcl : layer adjustment and port drivers before global route
# ============================================================================

source [file join [file dirname [info script]] fastroute.tcl]

# ============================================================================
# Drivers of the partitions' inputs
# ============================================================================
# Each takes at least twice the unit drive: the relays' INVx1 outputs reached
# 343 ps of slew at SS on their routed nets to the north partitions (R10),
# where the global router had estimated less. The masters are swapped before
# global routing, which would otherwise need a second estimate.
set stronger {
    INVx1_ASAP7_75t_L  INVx2_ASAP7_75t_L
    BUFx2_ASAP7_75t_L  BUFx3_ASAP7_75t_L
}
set upsized 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "ilv_part"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set output [[$iterm getNet] getFirstOutput]
        if {$output eq "NULL"} continue
        set driver [$output getInst]
        set master [[$driver getMaster] getName]
        if {![dict exists $stronger $master]} continue
        $driver swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
        incr upsized
    }
}
utl::info FLW 965 "$upsized drivers of partition inputs upsized"

detailed_placement
global_connect
