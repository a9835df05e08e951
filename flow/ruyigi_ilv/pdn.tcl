# ============================================================================
# pdn.tcl : power grid of ruyigi_ilv
# ============================================================================

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ============================================================================
# Bumps
# ============================================================================
# Each rail's M9 straps run under its bump columns.
source [file join [file dirname [info script]] bump_array.tcl]
set die     [[ord::get_db_block] getDieArea]
set die_w   [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set bump_x0 [bump_first_column $die_w]

# ============================================================================
# Core grid
# ============================================================================
# Rails on M1 and M2 under the spine, strip and channel rows, joined by M5
# and M6 straps. M7 runs over the whole die and lands on the partitions' M6
# supply pins. M8 and M9 form the mesh under the bumps.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.184 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.320 -offset 0.513

# M7 straps in VSS and VDD pairs
# The drop analysis sinks each partition pin's current at the pin's middle,
# so one pair straddles the partitions' centre line and both rails tap every
# pin within 0.32 um of it. The columns lie 15 pitches apart, so one offset
# serves all four placements.
set partitions [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ilv_part"} continue
  set inst
}]
set part_box    [[lindex $partitions 0] getBBox]
set part_centre [expr {([$part_box xMin] + [$part_box xMax]) / 2.0 / $dbu}]
set m7_width    0.544
set m7_gap      0.096
set m7_pitch    10.368
set m7_offset   [expr {fmod($part_centre - ($m7_width + $m7_gap) / 2 - $core_x0, $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_gap -pitch $m7_pitch -offset $m7_offset

# M8 at its maximum width of 2 um, with 1.24 um between the rails
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.240 -pitch 6.480 -offset 1.000

# One 4 um M9 strap under each bump column, so a bump lands on its rail's
# strap, and one more a rail midway between its bump columns. Strap offsets
# count from the core's edge to the strap's centre.
set m9_width 4.0
add_pdn_stripe -grid core -layer M9 -nets VDD -width $m9_width -pitch $::bump_pitch \
  -offset [expr {$bump_x0 - $core_x0}]
add_pdn_stripe -grid core -layer M9 -nets VSS -width $m9_width -pitch $::bump_pitch \
  -offset [expr {$bump_x0 + $::bump_offset - $core_x0}]
add_pdn_stripe -grid core -layer M9 -nets VDD -width $m9_width -pitch $::bump_pitch \
  -offset [expr {$bump_x0 + 1.5 * $::bump_offset - $core_x0}]
add_pdn_stripe -grid core -layer M9 -nets VSS -width $m9_width -pitch $::bump_pitch \
  -offset [expr {$bump_x0 + 0.5 * $::bump_offset - $core_x0}]

# V6 and V8 arrays at the default cut pitch break the deck's via spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Partition grid
# ============================================================================
# The partitions bring their supplies as M6 straps. The core grid's M7 straps
# cross them, and only the vias are added here.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells ilv_part \
  -halo {1.08 1.08 1.08 1.08}

add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
