# ============================================================================
# slvt_partition_share.tcl : partition SLVT share over the limit
# ============================================================================
# deliberate test bug: LVT cells of the partition are swapped for their SLVT
# twins, in name order, until 30% of its cells are SLVT, five points over the
# specification's 25%. Caught by make check-slvt.
#
# openroad -exit -no_init tests/faults/slvt_partition_share.tcl rewrites the
# partition's placed database, or FAULT_ODB_IN into FAULT_ODB_OUT.

set source [expr {[info exists ::env(FAULT_ODB_IN)] ? $::env(FAULT_ODB_IN) : "build/ilv_part/results/3_place.odb"}]
set target [expr {[info exists ::env(FAULT_ODB_OUT)] ? $::env(FAULT_ODB_OUT) : $source}]
set share  0.30

read_db $source
set db [ord::get_db]

# Cells with a signal pin, as the check counts them
set cells 0
set slvt  0
set lvt   {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} { set signal 1; break }
    }
    if {!$signal} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    } elseif {[string match *_ASAP7_75t_L [$master getName]]} {
        lappend lvt [$inst getName]
    }
}
set wanted [expr {int(ceil($share * $cells))}]
puts "SLVT $slvt of $cells cells, swapping up to [expr {$wanted - $slvt}] LVT cells"

# Swap in name order
set swapped 0
foreach name [lsort -dictionary $lvt] {
    if {$slvt >= $wanted} break
    set inst [[ord::get_db_block] findInst $name]
    set twin [$db findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
    if {$twin eq "NULL" || ![$inst swapMaster $twin]} continue
    incr slvt
    incr swapped
}
puts "swapped $swapped cells, SLVT now $slvt of $cells"
if {$slvt < $wanted} { error "only $slvt of the $wanted SLVT cells could be made" }

file mkdir [file dirname $target]
write_db $target
