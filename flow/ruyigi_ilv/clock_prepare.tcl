# ============================================================================
# clock_prepare.tcl : regions, wire model and partition pins before CTS
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Spine regions
# ----------------------------------------------------------------------------
# The regions steered global placement. Every cell is placed now, and the
# legalizer would push each new clock, repair and hold buffer out of them,
# away from the registers that it serves, so they are removed.
set regions [llength [$block getRegions]]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
utl::info FLW 940 "clock tree: $regions placement regions removed"

# ----------------------------------------------------------------------------
# Clock wire model
# ----------------------------------------------------------------------------
# Clock wires are estimated as M6, the middle one of the clock layers M5 to
# M7, rather than with the platform's average of 51 ohm/um. The trunk runs
# mostly on M7 at five times the minimum width, and leaves on M5.
set_wire_rc -clock -layer M6

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------
# The tree builder would hang the partitions on a macro tree of its own. Their
# clock pins leave the net now, and clock.tcl gives them a branch of their
# own, balanced against the spine's registers.
set ::partition_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ilv_part"} continue
    set pin [$inst findITerm clk]
    if {[$pin getNet] eq "NULL"} {
        utl::error FLW 941 "Partition [$inst getName] has no clock net."
    }
    lappend ::partition_clock_pins [$inst getName]
    $pin disconnect
}
if {[llength $::partition_clock_pins] != 4} {
    utl::error FLW 942 "Expected four partitions, found: $::partition_clock_pins"
}
utl::info FLW 943 "clock tree: partition clock pins held off the tree: $::partition_clock_pins"
