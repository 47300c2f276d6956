proc fail {text} {
  puts "error: $text"
  exit 1
}

# CORNERS
set corners $::env(ENDPOINTS_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  set list [open $::env(ENDPOINTS_LIBS_$corner)]
  foreach library [read $list] {
    if {[catch {read_liberty -corner $corner $library} error]} { fail "read_liberty $library: $error" }
  }
  close $list
}

# ROUTED TOP
if {[catch {read_verilog $::env(ENDPOINTS_NETLIST); link_design pronghorn_ecc} error]} { fail "cannot link: $error" }
foreach corner $corners {
  read_spef -corner $corner $::env(ENDPOINTS_SPEF_$corner)
}

# CONSTRAINTS
# A written SDC must read without a warning. The committed one takes its mode from SDC_MODE.
set clock_tree_built 1
set sdc $::env(ENDPOINTS_SDC)
if {![file readable $sdc]} { fail "cannot read $sdc" }
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
if {$failed} { fail "read_sdc $sdc: $error" }
set warnings [regexp -all -inline -line {^Warning.*$} $messages]
if {$::env(ENDPOINTS_STRICT) && [llength $warnings]} { fail "$sdc: [llength $warnings] warnings, first: [lindex $warnings 0]" }

# WORST ENDPOINTS
foreach corner $corners {
  foreach side {max min} {
    set paths [find_timing_paths -scenes $corner -path_delay $side -group_path_count $::env(ENDPOINTS_COUNT) \
                 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} { fail "no timed path at $corner ($side)" }
    foreach path $paths {
      puts "ENDPOINT $corner $side [get_full_name [get_property $path endpoint]] [format %.4f [get_property $path slack]]"
    }
  }
}
