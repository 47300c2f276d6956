# SETTINGS
set ::sram_clock_early 75                    ;# ps before the register mean, inside the 60 to 90 ps window
set ::lane_insertion 188                     ;# ps from the lane clock pin to its flops, slow corner
set ::delay_step 27                          ;# ps of one delay buffer at the slow corner
set ::tap_reach 80                           ;# um from a macro clock pin to the net it hangs from
set ::tap_buffer BUFx12f_ASAP7_75t_L         ;# drives the branch wire from the register tree
set ::macro_buffer BUFx12f_ASAP7_75t_L       ;# drives the 25 fF SRAM clock pin
set ::delay_buffer BUFx2_ASAP7_75t_L
set ::late_derate 1.05
set ::buffer_count 0
set ::balance_stage placement                ;# or global_route

# Both corners are loaded here, so the early arrival would be the fast corner's. The slow
# corner's midpoint between early and late, which sign-off takes, is the late arrival over
# the late derate.
proc clock_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  if {$late eq ""} { error "no clock arrives at [get_full_name $pin]" }
  return [expr {$late / $::late_derate}]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [clock_arrival $pin]}] }
  return [expr {$total / [llength $pins]}]
}

proc pin_location {pin} {
  set box [[::sta::sta_to_db_pin $pin] getBBox]
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
  return [list $x $y]
}

proc sink_kind {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_lib_cells -of_objects $cell]
  if {[get_property $master is_buffer] || [get_property $master is_inverter]} { return buffer }
  switch -glob -- [get_property $cell ref_name] {
    ICG*     { return gate }
    fakeram* { return sram }
    row_lane { return lane }
  }
  return register
}

proc output_pin {pin} {
  return [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"]
}

proc port_net {port} {
  return [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
}

proc driver_pin {net} {
  return [get_pins -quiet -of_objects $net -filter "direction==output"]
}

# Walks the tree below a net through buffers and inverters and stops at clock gates. It
# returns the drivers of the nets that lead to registers, the registers, the gate clock
# pins, and the leaf groups: the input pin of each buffer that drives only registers, with
# those registers.
proc walk_tree {net} {
  set registers {}
  set gates {}
  set leaves {}
  set parent [dict create]
  set ends {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set loads [get_pins -quiet -of_objects $current -filter "direction==input"]
    set direct {}
    set pure 1
    foreach pin $loads {
      switch [sink_kind $pin] {
        buffer {
          set below [get_nets -quiet -of_objects [output_pin $pin]]
          # The tree builder's dummy loads drive nothing and leave a leaf pure.
          if {$below eq "" || $below eq "NULL"} continue
          if {![llength [get_pins -quiet -of_objects $below -filter "direction==input"]]} continue
          set pure 0
          dict set parent [get_full_name $below] $current
          lappend queue $below
        }
        register { lappend direct $pin }
        gate {
          lappend gates $pin
          set pure 0
        }
        default { set pure 0 }
      }
    }
    if {[llength $direct]} {
      lappend registers {*}$direct
      lappend ends $current
      set driver [driver_pin $current]
      if {$pure && $driver ne ""} {
        lappend leaves [list [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"] $direct]
      }
    }
  }
  set taps [dict create]
  foreach current $ends {
    while 1 {
      set driver [driver_pin $current]
      if {$driver ne ""} { dict set taps [get_full_name $driver] $driver }
      if {![dict exists $parent [get_full_name $current]]} break
      set current [dict get $parent [get_full_name $current]]
    }
  }
  return [list [dict values $taps] $registers $gates $leaves]
}

# Puts a clock buffer between a net and one of its sinks. The database is edited directly,
# because insert_buffer stops on the estimated parasitics once a pin has been reconnected
# (EST-0104).
proc insert_clock_buffer {cell net pin location prefix} {
  set block [ord::get_db_block]
  incr ::buffer_count
  # A later stage numbers on past the names that the tree step left.
  while {[$block findInst ${prefix}_$::buffer_count] ne "NULL" || [$block findNet ${prefix}_net_$::buffer_count] ne "NULL"} {
    incr ::buffer_count
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${prefix}_$::buffer_count]
  set output [odb::dbNet_create $block ${prefix}_net_$::buffer_count]
  $output setSigType CLOCK
  set iterm [::sta::sta_to_db_pin $pin]
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm A] connect [::sta::sta_to_db_net $net]
  [$buffer findITerm Y] connect $output
  set scale [$block getDbUnitsPerMicron]
  lassign $location x y
  $buffer setLocation [expr {round($x * $scale)}] [expr {round($y * $scale)}]
  $buffer setPlacementStatus PLACED
}

proc add_delay {pin count} {
  for {set i 0} {$i < $count} {incr i} {
    insert_clock_buffer $::delay_buffer [get_nets -of_objects $pin] $pin [pin_location $pin] clock_delay
  }
}

# Picks the register-tree net for a macro clock pin whose arrival, after the pin's own
# branch, lies closest below the target. The branch is a BUFx12f at the tap and a BUFx12f at
# the pin, estimated at 55 ps plus 0.3 ps for each um between them. In r15 a BUFx4 at the
# tap took 49 ps into 69 um of wire and left the pin buffer a 68 ps slew, so that branch
# took 107 ps against the 59 ps then estimated, and most SRAM pins came out late. Nets
# beyond tap_reach are taken only when no near one is early enough, nets beyond the reach
# given are skipped, and so are nets no earlier than the latest time given.
proc branch_arrival {tap pin} {
  lassign [pin_location $pin] x y
  lassign [pin_location $tap] tap_x tap_y
  return [expr {[clock_arrival $tap] + 55.0 + 0.3 * (abs($tap_x - $x) + abs($tap_y - $y))}]
}

proc choose_tap {taps pin target latest {reach 1e9}} {
  lassign [pin_location $pin] x y
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    set time [clock_arrival $tap]
    if {$time >= $latest} continue
    lassign [pin_location $tap] tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance > $reach} continue
    set cost [expr {$target - [branch_arrival $tap $pin]}]
    if {$cost < 0} { set cost [expr {1000.0 - $cost}] }
    if {$distance > $::tap_reach} { set cost [expr {$cost + 100.0 + $distance}] }
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  return $best
}

proc hang_pin {pin tap} {
  insert_clock_buffer $::macro_buffer [get_nets -of_objects $tap] $pin [pin_location $pin] clock_tap
  set driver [get_pins -of_objects [get_cells -of_objects [driver_pin [get_nets -of_objects $pin]]] -filter "direction==input"]
  insert_clock_buffer $::tap_buffer [get_nets -of_objects $tap] $driver [pin_location $tap] clock_tap
}

# The register-tree net that feeds a hung pin, behind its own buffer and delay buffers.
proc tap_of {pin} {
  set current $pin
  while 1 {
    set driver [driver_pin [get_nets -of_objects $current]]
    set cell [get_full_name [get_cells -of_objects $driver]]
    if {![string match clock_tap_* $cell] && ![string match clock_delay_* $cell]} { return $driver }
    set current [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
  }
}

# Removes clock buffers left without loads once their sinks have been moved.
proc remove_idle_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set again 1
        break
      }
    }
  }
  return $removed
}

# At the tree step the wires are estimated again from placement. At global route the
# changes are made in one pass on the routed estimate, and the flow routes the top again
# afterwards.
proc refresh {} {
  remove_idle_buffers
  detailed_placement
  if {$::balance_stage ne "global_route"} {
    estimate_parasitics -placement
  }
}

# Fills ::taps and ::register_mean of one clock and returns its groups: each leaf buffer and
# each clock gate, with the registers below it.
proc survey {clock} {
  lassign [walk_tree [port_net $clock]] taps registers gates leaves
  set groups {}
  foreach leaf $leaves { lappend groups [list leaf {*}$leaf] }
  foreach gate $gates {
    lassign [walk_tree [get_nets -of_objects [output_pin $gate]]] gated_taps gated_registers
    lappend registers {*}$gated_registers
    lappend groups [list gate $gate $gated_registers]
  }
  set ::taps($clock) $taps
  set ::register_mean($clock) [mean_arrival $registers]
  return $groups
}

# REGISTER GROUPS
# With the macro pins held off, the tree builder balances the gated branches within the
# spread of the free registers. Groups that lie early by half a delay step or more get
# delay buffers. The target is the mean before any change, so that the delays do not chase
# it. Late leaves are left alone, because moving one up the tree loads its new net and
# made its neighbours later still.
proc trim_registers {clock target} {
  set delayed 0
  for {set round 1} {$round <= 2} {incr round} {
    foreach group [survey $clock] {
      lassign $group kind pin registers
      set count [expr {int(round(($target - [mean_arrival $registers]) / double($::delay_step)))}]
      if {$count > 0} {
        add_delay $pin $count
        incr delayed $count
      }
    }
    refresh
  }
  survey $clock
  utl::info CTS 901 [format "%s: %d delay buffers, mean %.1f ps against %.1f ps." \
    $clock $delayed $::register_mean($clock) $target]
}

# MACRO CLOCK PINS
# The pins held off by the pre-tree script are hung from the register tree, each through a
# buffer of its own: SRAMs early by the planned offset, and lanes early by their own
# insertion delay so that their flops meet the mean. A pin that lands early gets delay
# buffers, and one that lands late is hung again from an earlier net.
proc balance_macros {macro_pins target {rounds 4}} {
  for {set round 1} {$round <= $rounds} {incr round} {
    survey core_clk
    set moved 0
    foreach entry $macro_pins {
      lassign $entry pin early
      set error [expr {$target - $early - [clock_arrival $pin]}]
      set count [expr {int(round($error / double($::delay_step)))}]
      if {$count > 0} {
        # A BUFx2 at the pin would drive the 25 fF SRAM clock pin with over 100 ps of slew,
        # so the delay goes ahead of the branch's pin buffer.
        set pin_buffer [get_cells -of_objects [driver_pin [get_nets -of_objects $pin]]]
        add_delay [get_pins -of_objects $pin_buffer -filter "direction==input"] $count
        incr moved
      } elseif {$error < -$::delay_step / 2.0} {
        set latest [clock_arrival [tap_of $pin]]
        # A far tap put a 377 um wire behind one BUFx4 (0.49 ns of slew at sign-off), so
        # a late pin is hung again only from a net within twice the reach, behind a BUFx12f.
        set tap [choose_tap $::taps(core_clk) $pin [expr {$target - $early + $error}] $latest [expr {2 * $::tap_reach}]]
        if {$tap ne ""} {
          hang_pin $pin $tap
          incr moved
        }
      }
    }
    utl::info CTS 902 "Macro clock pins, round $round: $moved moved."
    if {!$moved} break
    refresh
  }
}


# GLOBAL-ROUTE BALANCE
# The tree step balances on placement estimates, and global route moved some branches by
# 40 to 100 ps (r13: four RS encoder gates 40 to 47 ps late at global route and 40 to 46 ps
# late once extracted, after the tree step had delayed them as early). The global-route
# estimate kept each group's offset from the mean within a few ps of extraction, so the
# groups are set again from it.

# The delay buffers directly ahead of a pin, nearest first.
proc delay_chain {pin} {
  set chain {}
  set current $pin
  while 1 {
    set driver [driver_pin [get_nets -of_objects $current]]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    if {![string match clock_delay_* [get_full_name $cell]]} break
    lappend chain $cell
    set current [get_pins -of_objects $cell -filter "direction==input"]
  }
  return $chain
}

# Joins a clock buffer's loads to its input net and removes it.
proc remove_clock_buffer {cell} {
  set block [ord::get_db_block]
  set inst [$block findInst [get_full_name $cell]]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[[$iterm getInst] getName] eq [$inst getName]} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Each group that lies early by half a delay step or more gets delay buffers, and each
# late one loses the delay buffers ahead of it. A group still late with none left, a gate
# by half a step or a leaf by one and a half, is hung from an earlier net within reach.
proc rebalance_registers {clock target} {
  set added 0
  set removed 0
  set hung 0
  foreach group [survey $clock] {
    lassign $group kind pin registers
    set error [expr {[mean_arrival $registers] - $target}]
    set count [expr {int(round($error / double($::delay_step)))}]
    if {$count < 0} {
      add_delay $pin [expr {-$count}]
      incr added [expr {-$count}]
    } elseif {$count > 0} {
      set chain [delay_chain $pin]
      set taken [expr {min($count, [llength $chain])}]
      foreach cell [lrange $chain 0 [expr {$taken - 1}]] {
        remove_clock_buffer $cell
        incr removed
      }
      # A leaf is moved only when well late, because its new net takes on its load.
      set rest [expr {$error - $taken * $::delay_step}]
      set least [expr {$kind eq "gate" ? $::delay_step / 2.0 : 1.5 * $::delay_step}]
      if {$rest > $least} {
        set arrival [clock_arrival $pin]
        set goal [expr {$arrival - $rest}]
        set tap [choose_tap $::taps($clock) $pin $goal [clock_arrival [tap_of $pin]] $::tap_reach]
        # Only a net that brings the group within a delay step of the mean will do: in a
        # trial without this bound a leaf 70 ps late was hung 196 ps early.
        if {$tap ne "" && abs([branch_arrival $tap $pin] - $goal) <= $::delay_step} {
          hang_pin $pin $tap
          incr hung
        }
      }
    }
  }
  return [list $added $removed $hung]
}
