# CLOCK LEAF NETS
# The global router holds only the clock nets that drive no register to the clock layers,
# so every leaf net, which carries most of the clock wire, is routed and estimated as a
# signal net on M2 and M3 while the tree is balanced on M4 and M5. Each leaf net is routed
# again on the clock layers in a scratch session that leaves the other nets out, and its
# route replaces the first one.
set ::clock_leaves_script [file join [file dirname [file normalize [info script]]] clock_leaves_route.tcl]

proc clock_leaf_nets {} {
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { dict set leaves [$net getName] 1 }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set leaves [$net getName] 1
      }
    }
  }
  return [dict keys $leaves]
}

proc read_segments {file} {
  set routes [dict create]
  set handle [open $file]
  set name ""
  while {[gets $handle line] >= 0} {
    if {$name eq ""} {
      set name $line
      set lines [list $line]
      continue
    }
    lappend lines $line
    if {$line eq ")"} {
      dict set routes $name [join $lines \n]
      set name ""
    }
  }
  close $handle
  return $routes
}

proc route_clock_leaves {} {
  set work [file join $::env(OBJECTS_DIR) clock_leaves]
  file mkdir $work
  set leaves [clock_leaf_nets]
  set handle [open $work/leaves.txt w]
  puts $handle [join $leaves \n]
  close $handle
  write_global_route_segments $work/all.segments
  write_db $work/leaves.odb

  set ::env(LEAF_DB) $work/leaves.odb
  set ::env(LEAF_NETS) $work/leaves.txt
  set ::env(LEAF_SEGMENTS) $work/leaves.segments
  file delete -force $work/leaves.segments
  exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) \
    $::clock_leaves_script > $work/route.log 2>@1
  if {![file exists $work/leaves.segments]} {
    utl::error FLW 940 "Routing the clock leaf nets wrote no segments, see $work/route.log."
  }

  # MERGE
  set lifted [read_segments $work/leaves.segments]
  set handle [open $work/merged.segments w]
  set count 0
  set missing {}
  dict for {name route} [read_segments $work/all.segments] {
    if {[dict exists $lifted $name]} {
      set route [dict get $lifted $name]
      incr count
    } elseif {[lsearch -exact $leaves $name] >= 0} {
      lappend missing $name
    }
    puts $handle $route
  }
  close $handle
  if {[llength $missing]} {
    utl::error FLW 941 "[llength $missing] clock leaf nets were not routed on the clock layers, first [lindex $missing 0]."
  }
  read_global_route_segments $work/merged.segments
  global_route -start_incremental
  global_route -end_incremental
  utl::info FLW 942 "Clock leaf nets: $count routed again on $::env(CLOCK_ROUTING_LAYERS)."
}

# Every global route is followed by the leaf routes: the flow's own and the one that the
# clock balance reads, and each incremental route after repair, which routes the nets of
# moved registers again on the signal layers.
set ::routing_clock_leaves 0
proc route_clock_leaves_after {command code result operation} {
  if {$code != 0 || $::routing_clock_leaves || [lsearch -exact $command -start_incremental] >= 0} return
  set ::routing_clock_leaves 1
  route_clock_leaves
  set ::routing_clock_leaves 0
}
trace add execution global_route leave route_clock_leaves_after
