source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set column_width [expr {20.0 * [$block getDbUnitsPerMicron]}]

# PLACEMENT
# Chains are ordered by location. When every pin was placed in the floorplan, the flow
# skips this global placement, so run it here to get locations.
foreach inst [$block getInsts] {
  if {[::scan::is_flop $inst] && ![$inst isPlaced]} {
    global_placement -skip_io -density [place_density_with_lb_addon]
    break
  }
}

# BLOCK CHAIN LENGTHS
# A hardened block carries its own chain, and its length weighs in the partition.
set block_lengths [dict create]
if {[info exists ::env(SCAN_BLOCK_CHAINS)]} {
  foreach {master file} $::env(SCAN_BLOCK_CHAINS) {
    set handle [open $file]
    set length 0
    foreach line [split [read $handle] \n] {
      if {[regexp {^chain \d+ \S+ length (\d+)} $line -> count]} { incr length $count }
    }
    close $handle
    if {$length == 0} { error "scan_stitch: $file gives no chain length for $master" }
    dict set block_lengths $master $length
  }
}

# SCAN ELEMENTS
set elements [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[::scan::is_scan_flop $inst]} {
    set entry [list $inst SI QN [::scan::clock_of $inst CLK] 1]
  } elseif {[$master isBlock] && [$master findMTerm scan_in] ne "NULL"} {
    set name [$master getName]
    if {![dict exists $block_lengths $name]} { error "scan_stitch: no chain length for block $name" }
    set entry [list $inst scan_in scan_out [::scan::clock_of $inst core_clk] [dict get $block_lengths $name]]
  } else {
    continue
  }
  set clock [lindex $entry 3]
  if {[lsearch -exact $chain_clocks $clock] < 0} {
    error "scan_stitch: [$inst getName] is clocked by '$clock', which no chain takes"
  }
  dict lappend elements $clock $entry
}

proc ::scan::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine over columns, an even number of them, so that a chain starts and ends
# at the south edge where the scan ports are.
proc ::scan::order {entries column_width} {
  set placed {}
  foreach entry $entries {
    lappend placed [list {*}[::scan::centre [lindex $entry 0]] $entry]
  }
  set placed [lsort -integer -index 0 $placed]
  set west [lindex $placed 0 0]
  set east [lindex $placed end 0]
  set columns [expr {max(2, 2 * int(round(($east - $west) / (2.0 * $column_width))))}]
  set width [expr {max(1.0, double($east - $west + 1) / $columns)}]
  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    set members {}
    foreach item $placed {
      if {min($columns - 1, int(([lindex $item 0] - $west) / $width)) == $column} { lappend members $item }
    }
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach item [lsort -integer $direction -index 1 $members] { lappend ordered [lindex $item 2] }
  }
  return $ordered
}

# PARTITION
# The elements of one clock are cut west to east into its chains by equal weight. An
# element goes to the chain that holds its midpoint, so a lane's long chain overshoots least.
set chains [dict create]
foreach clock [lsort -unique $chain_clocks] {
  set indices [lsearch -all -exact $chain_clocks $clock]
  set entries {}
  if {[dict exists $elements $clock]} {
    foreach entry [dict get $elements $clock] {
      lappend entries [list {*}[::scan::centre [lindex $entry 0]] $entry]
    }
  }
  set entries [lsort -integer -index 0 $entries]
  set total 0
  foreach item $entries { incr total [lindex $item 2 4] }
  set share [expr {double($total) / [llength $indices]}]
  set groups [lrepeat [llength $indices] {}]
  set weight 0
  foreach item $entries {
    set element_weight [lindex $item 2 4]
    set slot [expr {min([llength $indices] - 1, int(($weight + $element_weight / 2.0) / $share))}]
    lset groups $slot [concat [lindex $groups $slot] [list [lindex $item 2]]]
    incr weight $element_weight
  }
  foreach index $indices group $groups {
    dict set chains $index $group
  }
}

# STITCH
set count [llength $chain_clocks]
set report {}
for {set index 0} {$index < $count} {incr index} {
  set entries [dict get $chains $index]
  if {![llength $entries]} { error "scan_stitch: chain $index has no flops" }

  set scan_in [::scan::port_bterm $block scan_in $index $count]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $net
  }

  set position 0
  set length 0
  foreach entry [::scan::order $entries $column_width] {
    lassign $entry inst in_pin out_pin clock weight
    # At the top the RTL ties each lane's scan_in low, and that tie goes once the pin leaves it.
    set input [$inst findITerm $in_pin]
    set old [$input getNet]
    if {$old ne "NULL"} {
      $input disconnect
      ::scan::drop_unloaded $old
    }
    $input connect $net

    set output [$inst findITerm $out_pin]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${index}_$position"]
      $output connect $net
    }
    incr position
    incr length $weight
  }

  # The RTL ties scan_out low, through a port buffer. Drop that driver once the port leaves it.
  set scan_out [::scan::port_bterm $block scan_out $index $count]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    ::scan::drop_unloaded $tied
  }
  $scan_out connect $net

  lappend report "chain $index [lindex $chain_clocks $index] length $length elements $position"
}

set handle [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $handle [join $report \n]
close $handle
puts "scan_stitch: [join $report {; }]"
