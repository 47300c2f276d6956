proc fail {text} {
  puts "error: $text"
  puts "CHECK handoff_spef FAIL"
  exit 1
}

# LIBRARIES
foreach library $::env(SPEF_LIBS) {
  if {[catch {read_liberty $library} error]} { fail "read_liberty $library: $error" }
}

# EACH NETLIST AND SPEF
# Parasitics that do not fit the netlist come back as warnings, and a driver without
# parasitics is reported by the annotation check. Either is a failure.
foreach {top netlist spef} $::env(SPEF_CHECKS) {
  foreach path [list $netlist $spef] {
    if {![file readable $path]} { fail "cannot read $path" }
  }
  if {[catch {read_verilog $netlist; link_design $top} error]} { fail "cannot link $top: $error" }

  sta::redirect_string_begin
  set failed [catch {read_spef $spef} error]
  set messages [sta::redirect_string_end]
  if {$failed} { fail "read_spef $spef: $error" }
  set warnings [regexp -all -inline -line {^Warning.*$} $messages]
  if {[llength $warnings]} { fail "$spef does not fit $netlist ([llength $warnings] warnings, first: [lindex $warnings 0])" }

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $annotation \
          -> unannotated listed partial partly_listed]} {
    fail "unparsed annotation report for $spef"
  }
  # Drivers of no load, such as the tree builder's dummy clock loads, have no wire to extract.
  set missing {}
  foreach name [concat $listed $partly_listed] {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net in {"" NULL}} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                 [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} { lappend missing $name }
  }
  puts [format "%-14s %-28s %6d nets, %4d drivers without parasitics, %d of them with loads" \
          $top [file tail $spef] [llength [get_nets *]] [expr {$unannotated + $partial}] [llength $missing]]
  if {[llength $missing]} { fail "$spef leaves [llength $missing] loaded drivers of $top without parasitics, first [lindex $missing 0]" }
}
puts "CHECK handoff_spef PASS"
