# place_macro moves a macro to the nearest position with its pins on track. Where that
# position leaves the core, the macro goes one track pitch further in.
proc place_block { inst x y orient pitch } {
  set core [[ord::get_db_block] getCoreArea]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set box [$inst getBBox]
  set shift 0
  if { [$box yMax] > [$core yMax] } {
    set shift [expr { -$pitch }]
  } elseif { [$box yMin] < [$core yMin] } {
    set shift $pitch
  }
  if { $shift != 0 } {
    $inst setPlacementStatus NONE
    set y [expr { [ord::dbu_to_microns [$box yMin]] + $shift }]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    set box [$inst getBBox]
  }
  puts [format "floorplan: %-48s %-5s %8.3f %8.3f" [$inst getName] $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# FIND MACROS
set banks {}
set redundancy {}
set lanes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set name [$inst getName]
  if { [$master getName] eq "row_lane" } {
    lappend lanes $inst
  } elseif { [string match fakeram_* [$master getName]] } {
    if { ![regexp $::env(SRAM_PAGE_PATTERN) $name -> page] || $page > 1 } {
      utl::error FLW 901 "SRAM $name has no page index 0 or 1 in its name."
    }
    if { [regexp $::env(SRAM_BANK_PATTERN) $name -> bank] } {
      dict set banks $page $bank $inst
    } else {
      dict set redundancy $page $inst
    }
  } else {
    utl::error FLW 902 "No place is planned for block $name ([$master getName])."
  }
}
foreach page {0 1} {
  if { ![dict exists $banks $page] || [lsort -integer [dict keys [dict get $banks $page]]] ne {0 1 2 3 4 5 6 7}
       || ![dict exists $redundancy $page] } {
    utl::error FLW 903 "Page $page needs eight bank SRAMs and one redundancy SRAM."
  }
}
if { [llength $lanes] < 3 || [llength $lanes] > 6 } {
  utl::error FLW 904 "Found [llength $lanes] row lanes, the floorplan serves 3 to 6."
}

# SRAM ROWS
# Page 0 is flush with the north core edge and page 1 with the south edge. Even banks are
# mirrored so that each pair faces one pin channel, and the south row is flipped so
# that the read data pins of both rows face the lanes.
set sram_master [[lindex [dict get $banks 0] 1] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set channel $::env(SRAM_PIN_CHANNEL)
set pair_width [expr { 2 * $sram_width + $channel }]
set row_left [expr { $core_left + $::env(SRAM_ROW_OFFSET) }]

foreach mterm [$sram_master getMTerms] {
  if { [$mterm getSigType] eq "SIGNAL" } {
    set pin_layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    break
  }
}
set pitch [ord::dbu_to_microns [$pin_layer getPitch]]

foreach page {0 1} {
  if { $page == 0 } {
    set y [expr { $core_top - $sram_height }]
    set facing_east MY
    set facing_west R0
  } else {
    set y $core_bottom
    set facing_east R180
    set facing_west MX
  }
  dict for {bank inst} [dict get $banks $page] {
    set x [expr { $row_left + ($bank / 2) * $pair_width + ($bank % 2) * ($sram_width + $channel) }]
    if { $bank % 2 == 0 } {
      place_block $inst $x $y $facing_east $pitch
    } else {
      place_block $inst $x $y $facing_west $pitch
    }
  }

  # The redundancy SRAM backs onto bank 7 and faces the output assembler.
  place_block [dict get $redundancy $page] [expr { $row_left + 4 * $pair_width }] $y $facing_east $pitch
}

# LANE CLUSTER
# Lanes alternate between the north and south row of the cluster, west to east, and are
# centred under the banks. Lanes west of the cluster's centre line keep their own pin
# order and those east of it are mirrored, so that every lane has its bank pins towards
# its SRAM row and its done and tau pins towards the centre.
set lanes_by_name {}
foreach inst $lanes {
  dict set lanes_by_name [$inst getName] $inst
}
set lanes {}
foreach name [lsort -dictionary [dict keys $lanes_by_name]] {
  lappend lanes [dict get $lanes_by_name $name]
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set columns [expr { ([llength $lanes] + 1) / 2 }]
set cluster_width [expr { $columns * $lane_width + ($columns - 1) * $::env(LANE_COLUMN_GAP) }]
set cluster_height [expr { 2 * $lane_height + $::env(LANE_ROW_GAP) }]
set cluster_left [expr { $row_left + 2 * $pair_width - $cluster_width / 2 }]
set band_bottom [expr { $core_bottom + $sram_height }]
set band_top [expr { $core_top - $sram_height }]
set cluster_bottom [expr { ($band_bottom + $band_top - $cluster_height) / 2 }]

# A wide cluster moves east to keep a channel of at least 14 um at the west core edge,
# since narrower rows get no taps.
set edge_channel 14.0
set cluster_left [expr { max($cluster_left, $core_left + $edge_channel) }]
if { $cluster_left + $cluster_width > $core_right - $edge_channel
     || $cluster_bottom < $band_bottom + 2 * $::env(MACRO_ROWS_HALO_Y) } {
  utl::error FLW 905 [format "The lane cluster (%.2f x %.2f um) does not fit the middle band." \
    $cluster_width $cluster_height]
}

set index 0
foreach inst $lanes {
  set column [expr { $index / 2 }]
  set x [expr { $cluster_left + $column * ($lane_width + $::env(LANE_COLUMN_GAP)) }]
  set east [expr { 2 * $column >= $columns }]
  if { $index % 2 == 0 } {
    set y [expr { $cluster_bottom + $lane_height + $::env(LANE_ROW_GAP) }]
    set orient [expr { $east ? "MY" : "R0" }]
  } else {
    set y $cluster_bottom
    set orient [expr { $east ? "R180" : "MX" }]
  }
  place_block $inst $x $y $orient $pitch
  incr index
}
