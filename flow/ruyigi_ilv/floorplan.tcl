# ============================================================================
# floorplan.tcl : partitions, spine regions, pins and scan of ruyigi_ilv
# ============================================================================
# The grid, strip, spine, margin and channel sizes and the partition outline
# come from outline.tcl, which runs before the die is made.

set block [ord::get_db_block]

# ============================================================================
# Scan flip-flops
# ============================================================================
# SDFH is larger than DFFHQN, so the swap comes before the regions are sized.
source [file join [file dirname [info script]] .. common scan.tcl]
scan_swap scan_en

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc on_grid {value step} {
  return [expr {abs($value / $step - round($value / $step)) < 1e-6}]
}

set die_w [to_um [[$block getDieArea] dx]]
set die_h [to_um [[$block getDieArea] dy]]

# ============================================================================
# Partitions
# ============================================================================
# Partition P stands in column P mod 2 (west, east) and row P / 2 (south,
# north). The west column is mirrored about the vertical axis only, so its
# spine-side pins face the spine in the same south-to-north order.
set column_x(0) $::top_strip
set column_x(1) [expr {$::top_strip + $::part_width + $::top_spine}]
set row_y(0)    $::top_margin
set row_y(1)    [expr {$::top_margin + $::part_height + $::top_channel}]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ilv_part"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort $partitions]
if {$partitions ne {u_part0 u_part1 u_part2 u_part3}} {
  utl::error FLW 10 "Expected the partitions u_part0 to u_part3, found: $partitions"
}

foreach name $partitions {
  set index  [string range $name end end]
  set column [expr {$index % 2}]
  set row    [expr {$index / 2}]
  set orient [expr {$column == 0 ? "MY" : "R0"}]
  set x $column_x($column)
  set y $row_y($row)

  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set inst [$block findInst $name]
  $inst setPlacementStatus LOCKED

  set box [$inst getBBox]
  set x_placed [to_um [$box xMin]]
  set y_placed [to_um [$box yMin]]
  if {abs($x_placed - $x) > 1e-6 || abs($y_placed - $y) > 1e-6
      || ![on_grid $x_placed $::top_grid_x] || ![on_grid $y_placed $::top_grid_y]} {
    utl::error FLW 11 "$name landed at ($x_placed, $y_placed), not on the grid at ($x, $y)."
  }
  utl::info FLW 12 [format "%s %s at (%.3f, %.3f)" $name $orient $x_placed $y_placed]
}

# ============================================================================
# Spine regions
# ============================================================================
# A relay register stands beside the partition pins that it drives. Cells that
# reach only the west partition of a pair fill a column along its edge, cells
# that reach only the east one a column along the other edge, and cells that
# feed both (scales, lane-map entry, reset) a box in the middle of the spine
# at the height of their pins. The foot holds the input register, the rotator
# and the configuration unit at the south end, between the south relay's
# columns. A middle box that would overlap the foot joins the foot instead.
#
# Each region is one box, because the global placer spreads a group over the
# bounding box of its region. The legalizer keeps cells of no group out of
# every region, so port, repair and scan buffers that land inside one join
# its group before legalization (region_members.tcl), and each region is
# sized with room for them.
set halo_x   $::env(MACRO_ROWS_HALO_X)
set spine_x0 [expr {$::top_strip + $::part_width + $halo_x}]
set spine_x1 [expr {$::top_strip + $::part_width + $::top_spine - $halo_x}]
set spine_xc [expr {($spine_x0 + $spine_x1) / 2}]
set core_y0  [to_um [[$block getCoreArea] yMin]]

# The rotator's wiring, not its cell area, sizes the foot: at half density
# global placement met 1.2 to 1.5 of routing congestion there, and repair
# spilled thousands of buffers north of it. At 0.38 the foot reaches most of
# the way up the south pair.
set relay_density 0.5
set foot_density  0.38

# Unit instances by module, from the synthesized netlist's top module.
proc unit_instances {netlist module_prefix} {
  set names {}
  set file [open $netlist r]
  set in_top 0
  while {[gets $file line] >= 0} {
    if {[regexp {^module\s+(\S+)} $line -> module]} {
      set in_top [expr {$module eq "$::env(DESIGN_NAME)" || [string match "$::env(DESIGN_NAME)(*" $module]}]
      continue
    }
    if {$in_top && [regexp "^\\s*\\\\?($module_prefix)\[\\\$\\s\](\\S*\\s+)?(\\S+)\\s*\\($" $line -> - - name]} {
      lappend names $name
    }
  }
  close $file
  return $names
}

proc unit_cells {block units} {
  set cells {}
  foreach inst [$block getInsts] {
    set unit [lindex [split [$inst getName] "/"] 0]
    if {$unit in $units} { lappend cells $inst }
  }
  return $cells
}

proc cell_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
  return $area
}

# Partitions that a cell drives, followed forward through the cells of its
# own unit (clock gate, flip-flop, output inverter).
proc driven_partitions {inst unit} {
  set found {}
  set seen  [dict create [$inst getName] 1]
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set other [$load getInst]
        set name  [$other getName]
        if {[[$other getMaster] isBlock]} {
          if {$name ni $found} { lappend found $name }
        } elseif {[string match "$unit/*" $name] && ![dict exists $seen $name]} {
          dict set seen $name 1
          lappend queue $other
        }
      }
    }
  }
  return [lsort $found]
}

# Span of a partition's spine-side pins, widened to the floorplan grid.
proc pin_span {block names} {
  set y0 1e9
  set y1 -1e9
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      if {![string match sp_* [[$iterm getMTerm] getName]]} continue
      set box [$iterm getBBox]
      set y0 [expr {min($y0, [to_um [$box yMin]])}]
      set y1 [expr {max($y1, [to_um [$box yMax]])}]
    }
  }
  return [list [expr {floor($y0 / $::top_grid_y) * $::top_grid_y}] \
               [expr {ceil($y1 / $::top_grid_y) * $::top_grid_y}]]
}

# Span of the pins that a set of cells drives on one partition.
proc driven_pin_span {block cells part} {
  set y0 1e9
  set y1 -1e9
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getInst] getName] ne $part} continue
        set box [$load getBBox]
        set y0 [expr {min($y0, [to_um [$box yMin]])}]
        set y1 [expr {max($y1, [to_um [$box yMax]])}]
      }
    }
  }
  return [list [expr {floor($y0 / $::top_grid_y) * $::top_grid_y}] \
               [expr {ceil($y1 / $::top_grid_y) * $::top_grid_y}]]
}

# Width on the x grid, at least 2.5 grid steps, that holds an area at a
# density over a height.
proc region_width {area height density} {
  set width [expr {$area / $height / $density}]
  return [expr {max(2.5, ceil($width / $::top_grid_x)) * $::top_grid_x}]
}

proc make_region {block name box cells} {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells { $group addInst $inst }
  set area [cell_area $cells]
  utl::info FLW 13 [format "Region %-22s %5d cells %7.1f um2 in (%.3f %.3f) (%.3f %.3f), %.0f %% full" \
    $name [llength $cells] $area $x0 $y0 $x1 $y1 [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]]
}

set netlist $::env(RESULTS_DIR)/1_2_yosys.v
set foot_units  [unit_instances $netlist {spn_in|spn_rot|spn_cfg}]
set relay_units [lsort [unit_instances $netlist {spn_relay}]]
if {[llength $foot_units] != 3 || [llength $relay_units] != 2} {
  utl::error FLW 14 "Spine units not found in $netlist: foot $foot_units, relays $relay_units"
}

# ----------------------------------------------------------------------------
# Relay cells by the partitions they drive
# ----------------------------------------------------------------------------
foreach relay $relay_units {
  set reached {}
  foreach inst [unit_cells $block $relay] {
    set parts [driven_partitions $inst $relay]
    dict lappend by_parts $relay,$parts $inst
    foreach part $parts { if {$part ni $reached} { lappend reached $part } }
  }
  if {[llength $reached] != 2} {
    utl::error FLW 16 "$relay drives the partitions {$reached}, not one pair."
  }
  set pair {}
  foreach part $reached {
    lappend pair [list [[[$block findInst $part] getBBox] xMin] $part]
  }
  set pair [lmap entry [lsort -integer -index 0 $pair] {lindex $entry 1}]
  lassign $pair west east
  set lone {}
  foreach key [dict keys $by_parts $relay,*] {
    if {[lindex [split $key ,] 1] eq ""} { lappend lone {*}[dict get $by_parts $key] }
  }
  set both [lsort $pair]
  set ::relay_west($relay)   [expr {[dict exists $by_parts $relay,$west] ? [dict get $by_parts $relay,$west] : {}}]
  set ::relay_east($relay)   [expr {[dict exists $by_parts $relay,$east] ? [dict get $by_parts $relay,$east] : {}}]
  set ::relay_middle($relay) [concat [expr {[dict exists $by_parts $relay,$both] ? [dict get $by_parts $relay,$both] : {}}] $lone]
  set ::relay_pair($relay)   $pair
}

# ----------------------------------------------------------------------------
# Relay columns
# ----------------------------------------------------------------------------
foreach relay $relay_units {
  lassign $::relay_pair($relay) west east
  foreach side {west east} part [list $west $east] {
    set cells [set ::relay_${side}($relay)]
    lassign [pin_span $block [list $part]] y0 y1
    set width [region_width [cell_area $cells] [expr {$y1 - $y0}] $relay_density]
    set ::column_width($relay,$side) $width
    set ::column_span($relay) [list $y0 $y1]
    if {$side eq "west"} {
      set box [list $spine_x0 $y0 [expr {$spine_x0 + $width}] $y1]
    } else {
      set box [list [expr {$spine_x1 - $width}] $y0 $spine_x1 $y1]
    }
    make_region $block ${relay}_$side $box $cells
  }
}

# ----------------------------------------------------------------------------
# Foot
# ----------------------------------------------------------------------------
# The relay whose columns start lowest stands beside the foot. The foot's
# share of port buffers is one BUFx2 a south-edge port.
set south_relay [lindex [lsort -real -index 1 [lmap relay $relay_units {
  list $relay [lindex $::column_span($relay) 0]
}]] 0 0]
set foot_x0 [expr {$spine_x0 + $::column_width($south_relay,west)}]
set foot_x1 [expr {$spine_x1 - $::column_width($south_relay,east)}]

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffer_area   [expr {[to_um [$buffer_master getWidth]] * [to_um [$buffer_master getHeight]]}]
set south_ports 0
foreach bterm [$block getBTerms] {
  if {![string match dec* [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} { incr south_ports }
}

proc foot_top {area x0 x1 y0 density} {
  set height [expr {$area / ($x1 - $x0) / $density}]
  return [expr {ceil(($y0 + $height) / $::top_grid_y) * $::top_grid_y}]
}

set foot_cells [unit_cells $block $foot_units]
set foot_extra [expr {$south_ports * $buffer_area}]
set foot_y1 [foot_top [expr {[cell_area $foot_cells] + $foot_extra}] $foot_x0 $foot_x1 $core_y0 $foot_density]

# ----------------------------------------------------------------------------
# Middle boxes
# ----------------------------------------------------------------------------
# The middle cells of a relay join the foot when their box would reach into
# it, which makes the foot taller, so this is repeated until no box changes.
foreach relay $relay_units {
  lassign $::relay_pair($relay) west east
  set ::middle_span($relay) [driven_pin_span $block $::relay_middle($relay) $west]
}
set in_foot {}
set changed 1
while {$changed} {
  set changed 0
  foreach relay $relay_units {
    if {$relay in $in_foot || ![llength $::relay_middle($relay)]} continue
    if {[lindex $::middle_span($relay) 0] < $foot_y1} {
      lappend in_foot $relay
      lappend foot_cells {*}$::relay_middle($relay)
      set foot_y1 [foot_top [expr {[cell_area $foot_cells] + $foot_extra}] $foot_x0 $foot_x1 $core_y0 $foot_density]
      utl::info FLW 17 "$relay: the cells that feed both partitions stand in the foot."
      set changed 1
    }
  }
}

foreach relay $relay_units {
  set cells $::relay_middle($relay)
  if {$relay in $in_foot || ![llength $cells]} continue
  lassign $::middle_span($relay) y0 y1
  set width [region_width [cell_area $cells] [expr {$y1 - $y0}] $relay_density]
  make_region $block ${relay}_middle \
    [list [expr {$spine_xc - $width / 2}] $y0 [expr {$spine_xc + $width / 2}] $y1] $cells
}

set south_top [expr {$row_y(0) + $::part_height}]
if {$foot_y1 > $south_top} {
  utl::error FLW 18 [format "The foot would reach %.3f um, above the south pair's top at %.3f um." $foot_y1 $south_top]
}
make_region $block foot [list $foot_x0 $core_y0 $foot_x1 $foot_y1] $foot_cells

# ============================================================================
# Pins
# ============================================================================
# ORFS sources this file inside a procedure, so what the procedures below
# read is kept in global variables.
set ::track_offset(M3) 0.009
set ::track_pitch(M3)  0.036
set ::pin_width(M3)    0.018
set ::track_offset(M4) 0.012
set ::track_pitch(M4)  0.048
set ::pin_width(M4)    0.024
set ::track_offset(M5) 0.012
set ::track_pitch(M5)  0.048
set ::pin_width(M5)    0.024
set ::track_offset(M6) 0.016
set ::track_pitch(M6)  0.064
set ::pin_width(M6)    0.032
set ::track_offset(M7) 0.016
set ::track_pitch(M7)  0.064
set ::pin_width(M7)    0.032
set ::pin_length       0.240

proc on_track {layer position} {
  set k [expr {round(($position - $::track_offset($layer)) / $::track_pitch($layer))}]
  return [expr {$::track_offset($layer) + $k * $::track_pitch($layer)}]
}

proc bus {name msb lsb} {
  set bits {}
  for {set i $lsb} {$i <= $msb} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# South edge: pins in list order from x_from on, a step apart, turning
# through M3, M5 and M7 so that pins of one layer stand three steps apart.
proc place_south {names x_from step} {
  set layers {M3 M5 M7}
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 3}]]
    set x [on_track $layer [expr {$x_from + $index * $step}]]
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$::pin_length / 2}]] \
      -pin_size [list $::pin_width($layer) $::pin_length]
    incr index
  }
}

# South edge, within the spine, clk in the middle. The low LLR half enters
# west of clk and the high half east of it, each half with its noise indices,
# so both halves are about the same length.
set west_of_clock [concat \
  [bus dm_llr 383 0] [bus dm_noise 47 0] [bus st_data 15 0] \
  st_valid dm_valid dm_sof dm_cfg dm_phase rst_n]
set east_of_clock [concat \
  scan_en [bus scan_in 19 0] [bus scan_out 19 0] \
  [bus dm_noise 95 48] [bus dm_llr 767 384]]

set pin_margin 1.08
set clock_x    [expr {($spine_x0 + $spine_x1) / 2}]
set half       [expr {$clock_x - $spine_x0 - $pin_margin}]
set count      [expr {max([llength $west_of_clock], [llength $east_of_clock]) + 1}]
set step       [expr {$half / $count}]

place_pin -pin_name clk -layer M5 -location [list [on_track M5 $clock_x] [expr {$::pin_length / 2}]] \
  -pin_size [list $::pin_width(M5) $::pin_length]
place_south [lreverse $west_of_clock] [expr {$clock_x - $step * [llength $west_of_clock]}] $step
place_south $east_of_clock [expr {$clock_x + $step}] $step

# Decoder pins on the outer edge beside their partition, each level with the
# partition's own pin and on its layer (M4 or M6), so each port is a straight
# run across the strip.
foreach name $partitions {
  set index [string range $name end end]
  set inst  [$block findInst $name]
  set x [expr {$index % 2 == 0 ? $::pin_length / 2 : $die_w - $::pin_length / 2}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match dec_* $pin]} continue
    set port  "dec${index}_[string range $pin 4 end]"
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    if {$layer ni {M4 M6}} { set layer M4 }
    set box [$iterm getBBox]
    set y [on_track $layer [expr {([to_um [$box yMin]] + [to_um [$box yMax]]) / 2}]]
    place_pin -pin_name $port -layer $layer -location [list $x $y] \
      -pin_size [list $::pin_length $::pin_width($layer)]
  }
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
  utl::error FLW 15 "Ports without a pin position: $unplaced"
}
