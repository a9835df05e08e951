# ============================================================================
# floorplan_top_pin_swap.tcl : two spine-side partition pins swapped
# ============================================================================
# deliberate test bug: the shapes of sp_llr[0] and sp_llr[1] trade places in
# the partition's placed database, so its pin order no longer matches the
# abstract placed four times in the top. Caught by make check-floorplan_top.
#
# openroad -exit -no_init tests/faults/floorplan_top_pin_swap.tcl rewrites
# the partition's placed database, or FAULT_ODB_IN into FAULT_ODB_OUT.

set source [expr {[info exists ::env(FAULT_ODB_IN)] ? $::env(FAULT_ODB_IN) : "build/ilv_part/results/3_place.odb"}]
set target [expr {[info exists ::env(FAULT_ODB_OUT)] ? $::env(FAULT_ODB_OUT) : $source}]

read_db $source
set block [ord::get_db_block]

set shapes {}
foreach name {sp_llr[0] sp_llr[1]} {
    set bterm [$block findBTerm $name]
    set bpin  [lindex [$bterm getBPins] 0]
    set box   [lindex [$bpin getBoxes] 0]
    lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bpin getPlacementStatus]]
    odb::dbBPin_destroy $bpin
}

foreach name {sp_llr[1] sp_llr[0]} shape $shapes {
    lassign $shape layer x0 y0 x1 y1 status
    set bpin [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus $status
    puts "$name now at y [expr {($y0 + $y1) / 2}] dbu on [$layer getName]"
}

file mkdir [file dirname $target]
write_db $target
