source [file join [file dirname [info script]] scan_common.tcl]

set failures {}
proc ::scan::fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

# Scan loads of a net, through repeaters: {kind object inversions} with kind element or port.
proc ::scan::loads {net inversions depth} {
  set found {}
  if {$net eq "NULL" || $depth > 32} { return $found }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {([::scan::is_scan_flop $inst] && $pin eq "SI") || ([[$inst getMaster] isBlock] && $pin eq "scan_in")} {
      lappend found [list element $inst $inversions]
    } elseif {[::scan::is_repeater $inst]} {
      set output [lindex [::scan::signal_iterms $inst OUTPUT] 0]
      set flip [expr {$inversions + [::scan::is_inverter $inst]}]
      lappend found {*}[::scan::loads [$output getNet] $flip [expr {$depth + 1}]]
    }
  }
  return $found
}

proc ::scan::run {} {
  read_db $::env(SCAN_DB)
  set block [ord::get_db_block]
  set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
  set count [llength $chain_clocks]

  set block_lengths [dict create]
  if {[info exists ::env(SCAN_BLOCK_CHAINS)]} {
    foreach {master file} $::env(SCAN_BLOCK_CHAINS) {
      set handle [open $file]
      set length 0
      foreach line [split [read $handle] \n] {
        if {[regexp {^chain \d+ \S+ length (\d+)} $line -> number]} { incr length $number }
      }
      close $handle
      dict set block_lengths $master $length
    }
  }

  # INVENTORY
  set synchronizers [::scan::synchronizer_prefixes $block]
  set flops 0
  set plain {}
  set scan_flops {}
  set synchronizer_flops 0
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm scan_in] ne "NULL"} {
      lappend blocks $inst
    }
    if {![::scan::is_flop $inst]} continue
    if {[::scan::is_synchronizer $inst $synchronizers]} {
      incr synchronizer_flops
      if {[::scan::is_scan_flop $inst]} { ::scan::fail "synchronizer flop [$inst getName] is a scan flop" }
      continue
    }
    incr flops
    if {[::scan::is_scan_flop $inst]} {
      lappend scan_flops $inst
    } else {
      lappend plain $inst
    }
  }
  puts "scan flops: [llength $scan_flops] of $flops flops outside synchronizers ($synchronizer_flops synchronizer flops kept plain)"
  if {$flops == 0} { ::scan::fail "the design has no flops outside synchronizers" }
  if {[llength $plain]} {
    ::scan::fail "[llength $plain] flops are not scan flops, for example [[lindex $plain 0] getName]"
  }

  # SHIFT ENABLE
  set unenabled 0
  foreach inst $scan_flops {
    if {[::scan::root_port [[$inst findITerm SE] getNet]] ne "scan_en"} { incr unenabled }
  }
  if {$unenabled} { ::scan::fail "$unenabled scan flops have SE off scan_en" }

  # CHAINS
  set seen [dict create]
  for {set index 0} {$index < $count} {incr index} {
    set clock [lindex $chain_clocks $index]
    if {[catch {::scan::port_bterm $block scan_in $index $count} scan_in]} {
      ::scan::fail $scan_in
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set elements 0
    set inversions 0
    set ended 0
    while {!$ended} {
      set loads [::scan::loads $net 0 0]
      if {[llength $loads] != 1} {
        ::scan::fail "chain $index: [llength $loads] scan loads after $elements elements, where one is needed"
        break
      }
      lassign [lindex $loads 0] kind object flips
      incr inversions $flips
      if {$kind eq "port"} {
        set expected [[::scan::port_bterm $block scan_out $index $count] getName]
        if {[$object getName] ne $expected} {
          ::scan::fail "chain $index ends on [$object getName], not $expected"
        }
        set ended 1
        break
      }
      set name [$object getName]
      if {[dict exists $seen $name]} {
        ::scan::fail "chain $index: $name is met twice"
        break
      }
      dict set seen $name $index
      if {[[$object getMaster] isBlock]} {
        set element_clock [::scan::clock_of $object core_clk]
        set master [[$object getMaster] getName]
        if {![dict exists $block_lengths $master]} {
          ::scan::fail "no chain length for block $master"
        } else {
          incr length [dict get $block_lengths $master]
          incr inversions [dict get $block_lengths $master]
        }
        set net [::scan::output_net $object scan_out]
      } else {
        set element_clock [::scan::clock_of $object CLK]
        incr length
        incr inversions
        set net [::scan::output_net $object QN]
      }
      if {$element_clock ne $clock} {
        ::scan::fail "chain $index ($clock) holds $name on '$element_clock'"
      }
      incr elements
    }
    set polarity [expr {$inversions % 2 ? "inverted" : "true"}]
    puts [format "chain %d  %-8s  length %6d  elements %6d  %s" $index $clock $length $elements $polarity]
  }

  # COVERAGE
  set missing 0
  foreach inst [concat $scan_flops $blocks] {
    if {![dict exists $seen [$inst getName]]} { incr missing }
  }
  if {$missing} { ::scan::fail "$missing scan flops or blocks are on no chain" }
}

if {[catch {::scan::run} message]} {
  puts "FAIL: scan check could not run: $message"
  exit 1
}
if {[llength $failures]} {
  puts "scan check: FAIL ([llength $failures] problems)"
  exit 1
}
puts "scan check: PASS"
exit 0
