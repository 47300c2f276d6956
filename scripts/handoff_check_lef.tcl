proc fail {text} {
  puts "error: $text"
  puts "CHECK handoff_lef FAIL"
  exit 1
}

# ROUTED TOP AND ITS ABSTRACT
foreach name {LEF_CHECK_DB LEF_CHECK_LEF} {
  if {![file readable $::env($name)]} { fail "cannot read $::env($name)" }
}
read_db $::env(LEF_CHECK_DB)
set block [ord::get_db_block]
set top [$block getName]
if {[catch {read_lef -library $::env(LEF_CHECK_LEF)} error]} { fail "read_lef $::env(LEF_CHECK_LEF): $error" }
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} { fail "$::env(LEF_CHECK_LEF) has no macro $top" }
set failures {}

# OUTLINE
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
if {[$master getType] ne "BLOCK"} { lappend failures "class [$master getType], not BLOCK" }
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend failures "size [expr {[$master getWidth] / double($units)}] x [expr {[$master getHeight] / double($units)}] um, die [expr {[$die dx] / double($units)}] x [expr {[$die dy] / double($units)}] um"
}

# PINS
# Every port of the routed top is a pin of the abstract, on the same layers, inside the outline.
set ports {}
foreach bterm [$block getBTerms] {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
  }
  dict set ports [$bterm getName] [list [$bterm getSigType] [lsort -unique $layers]]
}
set pins {}
foreach mterm [$master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$master getWidth] || [$box yMax] > [$master getHeight]} {
        lappend failures "pin [$mterm getName] reaches outside the outline"
      }
    }
  }
  if {![llength $layers]} { lappend failures "pin [$mterm getName] has no shape" }
  dict set pins [$mterm getName] [list [$mterm getSigType] [lsort -unique $layers]]
}
dict for {name entry} $ports {
  if {![dict exists $pins $name]} {
    lappend failures "port $name has no pin"
  } elseif {[dict get $pins $name] ne $entry} {
    lappend failures "pin $name is [dict get $pins $name], the port [join $entry { on }]"
  }
}
dict for {name entry} $pins {
  if {![dict exists $ports $name]} { lappend failures "pin $name is no port of $top" }
}

# OBSTRUCTIONS
set blocked {}
foreach box [$master getObstructions] { lappend blocked [[$box getTechLayer] getName] }
set blocked [lsort -unique $blocked]
if {![llength $blocked]} { lappend failures "no obstruction" }

puts [format "%s: %.3f x %.3f um, %d pins for %d ports, obstructions on %s" $top \
        [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}] \
        [dict size $pins] [dict size $ports] [join $blocked {, }]]
foreach line [lrange $failures 0 19] { puts "fail: $line" }
puts "CHECK handoff_lef [expr {[llength $failures] ? "FAIL" : "PASS"}] [llength $failures]"
exit [expr {[llength $failures] ? 1 : 0}]
