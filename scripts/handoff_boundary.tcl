proc fail {text} {
  puts "error: $text"
  exit 1
}

proc readable {path} {
  if {![file readable $path]} { fail "cannot read $path" }
  return $path
}

# Parasitics that do not fit the netlist come back as warnings, which are taken as a failure.
proc read_parasitics {path} {
  sta::redirect_string_begin
  set failed [catch {read_spef $path} error]
  set messages [sta::redirect_string_end]
  if {$failed} { fail "read_spef $path: $error" }
  set warnings [regexp -all -inline -line {^Warning.*$} $messages]
  if {[llength $warnings]} { fail "$path does not fit the netlist ([llength $warnings] warnings, first: [lindex $warnings 0])" }
}

# SETTINGS
set role $::env(BOUNDARY_ROLE)
set netlist [readable $::env(BOUNDARY_NETLIST)]
set top $::env(BOUNDARY_TOP)
foreach library $::env(BOUNDARY_LIBS) {
  if {[catch {read_liberty [readable $library]} error]} { fail "read_liberty $library: $error" }
}
if {[catch {read_verilog $netlist; link_design $top} error]} { fail "cannot link $top: $error" }

if {$role eq "flat"} {
  # FLAT TOP
  set spef [readable $::env(BOUNDARY_SPEF)]
  read_parasitics $spef
  set ::env(SDC_MODE) views
  set clock_tree_built 1
  if {[catch {read_sdc [readable $::env(BOUNDARY_SDC)]} error]} { fail "read_sdc: $error" }
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  # A set_load made after read_spef is timed wrongly until the SPEF is read again.
  read_parasitics $spef

  # write_timing_model takes neither the derates nor the clock uncertainty into its arcs, so
  # both are taken out here as well.
  unset_timing_derate
  set_clock_uncertainty 0 [all_clocks]

  foreach clock [all_clocks] {
    puts "CLOCK [get_name $clock] [get_property $clock period] [get_full_name [lindex [get_property $clock sources] 0]]"
  }
  foreach port [all_outputs] {
    puts "LOAD [get_full_name $port] [format %.4f [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]"
  }
} else {
  # MODEL IN A WRAPPER
  set file [open [readable $::env(BOUNDARY_CONSTRAINTS)]]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    set words [split [string trim $line]]
    switch -- [lindex $words 0] {
      CLOCK { create_clock -name [lindex $words 1] -period [lindex $words 2] [get_ports [lindex $words 3]] }
      LOAD { set_load [lindex $words 2] [get_ports [lindex $words 1]] }
      INPUT {
        lassign $words - name side clock arrival
        set_input_delay -$side -clock $clock $arrival [get_ports $name]
      }
      OUTPUT {
        lassign $words - name side clock delay
        set_output_delay -$side -clock $clock $delay [get_ports $name]
      }
    }
  }
  # With an ideal clock, OpenSTA takes the model's clock tree path back out of every arc.
  set_propagated_clock [all_clocks]
}

# BOUNDARY PATHS
set ports [concat [all_inputs -no_clocks] [all_outputs]]
foreach port $ports {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  foreach side {max min} {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $port -path_delay $side -sort_by_slack]
    } else {
      set paths [find_timing_paths -to $port -path_delay $side -sort_by_slack]
    }
    set path [lindex $paths 0]
    if {$path eq "" || abs([get_property $path slack]) > 1e15} {
      puts "PATH $name $direction $side none"
      continue
    }
    set slack [get_property $path slack]
    set points [get_property $path points]
    # Inputs give their launch time, outputs their required time and the delay of the route
    # from the last driver to the pin.
    set route 0.0
    if {$direction eq "input"} {
      set clock [get_property $path startpoint_clock]
      set time [get_property [lindex $points 0] arrival]
    } else {
      set clock [get_property $path endpoint_clock]
      set arrival [get_property [lindex $points end] arrival]
      set time [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
      if {[llength $points] > 1} {
        set route [expr {$arrival - [get_property [lindex $points end-1] arrival]}]
      }
    }
    set clock_name [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
    puts "PATH $name $direction $side $clock_name [format %.3f $slack] [format %.3f $time] [format %.3f $route]"
  }
}
