source [file join [file dirname [file normalize [info script]]] scan_common.tcl]

set block [ord::get_db_block]
set count [llength $::env(SCAN_CHAIN_CLOCKS)]

# CHAIN TRACING
# The scan input that a net reaches through repeaters: a flop's SI, a block's scan_in or a
# scan_out port, with the pin or port that the net itself feeds on the way there.
proc ::scan::next_link {net} {
  set found {}
  set queue [list [list $net ""]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current first
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm [expr {$first eq "" ? $bterm : $first}]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set entry [expr {$first eq "" ? $iterm : $first}]
      if {$pin eq "SI" || ($pin eq "scan_in" && [[$inst getMaster] isBlock])} {
        lappend found [list element $iterm $entry]
      } elseif {[::scan::is_repeater $inst]} {
        set output [lindex [::scan::signal_iterms $inst OUTPUT] 0]
        if {$output ne "" && [$output getNet] ne "NULL"} { lappend queue [list [$output getNet] $entry] }
      }
    }
  }
  if {[llength $found] != 1} { error "scan_restitch: a chain net reaches [llength $found] scan inputs" }
  return [lindex $found 0]
}

# Centre of an instance or a port pin.
proc ::scan::centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::scan::leaf_of {inst} {
  if {[[$inst getMaster] isBlock]} { return "block [$inst getName]" }
  return [[[$inst findITerm CLK] getNet] getName]
}

# RESTITCH
# The chains were stitched by location before the tree. Within a chain, the members of one
# clock leaf are brought together, and the leaves follow in the order of their first
# member, so that a scan path crosses between leaves only once for each leaf. Inside a leaf
# each member is followed by the nearest one left, to keep the scan wires short.
set moved_total 0
set crossings_before 0
set crossings_after 0
for {set index 0} {$index < $count} {incr index} {
  set scan_in [::scan::port_bterm $block scan_in $index $count]
  set head [$scan_in getNet]
  set members {}
  set net $head
  while 1 {
    lassign [::scan::next_link $net] kind reached entry
    if {$kind eq "port"} {
      set tail $entry
      break
    }
    set inst [$reached getInst]
    set out_pin [expr {[[$inst getMaster] isBlock] ? "scan_out" : "QN"}]
    lappend members [list $inst $reached $out_pin [::scan::leaf_of $inst]]
    set net [[$inst findITerm $out_pin] getNet]
  }

  set groups [dict create]
  set previous ""
  foreach member $members {
    set leaf [lindex $member 3]
    dict lappend groups $leaf $member
    if {$leaf ne $previous} { incr crossings_before }
    set previous $leaf
  }
  set order {}
  set here [::scan::centre [lindex [$scan_in getBPins] 0]]
  foreach leaf [dict keys $groups] {
    set left [dict get $groups $leaf]
    while {[llength $left]} {
      set best 0
      set best_distance ""
      for {set i 0} {$i < [llength $left]} {incr i} {
        lassign [::scan::centre [lindex $left $i 0]] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      set member [lindex $left $best]
      lappend order $member
      set here [::scan::centre [lindex $member 0]]
      set left [lreplace $left $best $best]
    }
  }
  incr crossings_after [dict size $groups]

  # The new first element takes the net that fed the old one, behind the port's buffer, and
  # the scan_out port, or the repeater in front of it, moves to the new last element.
  set feed [[lindex $members 0 1] getNet]
  set moved 0
  foreach member $order old $members {
    lassign $member inst input out_pin
    if {[$inst getName] ne [[lindex $old 0] getName]} { incr moved }
    set current [$input getNet]
    if {$current ne $feed} {
      $input disconnect
      ::scan::drop_unloaded $current
      $input connect $feed
    }
    set feed [[$inst findITerm $out_pin] getNet]
  }
  if {[$tail getNet] ne $feed} {
    set current [$tail getNet]
    $tail disconnect
    ::scan::drop_unloaded $current
    $tail connect $feed
  }
  incr moved_total $moved
  utl::info FLW 931 [format "scan_restitch: chain %d, %d elements in %d clock leaves, %d moved." \
    $index [llength $members] [dict size $groups] $moved]
}
utl::info FLW 932 "scan_restitch: leaf crossings along the chains from $crossings_before to $crossings_after."
