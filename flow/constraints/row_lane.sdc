# MODE
# Sign-off reads this file once for each mode with SDC_MODE set to func or shift. The flow
# and the abstract views leave it unset, which times func with scan_en and test_mode free,
# so that shift paths get their hold repair and the views keep the scan arcs.
set sdc_mode implementation
if {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
}
if {$sdc_mode ni {implementation func shift}} {
  error "row_lane.sdc: unknown SDC_MODE $sdc_mode"
}

# CORE CLOCK
if {$sdc_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 943
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# TEST PINS
if {$sdc_mode eq "func"} {
  # Functional mode: every flop takes D, not SI.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: the clock gate follows its enable.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
  # Shift mode: every flop takes SI, so the chain shifts.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: the clock gate is held open.
  set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
# The abstract views are written in the implementation mode, and write_timing_model would fold a
# driving cell's delay into every arc. There the inputs get a plain transition instead.
if {$sdc_mode eq "implementation"} {
  set_input_transition 25 [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the lane's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set registered_inputs [get_ports {start_valid start_row* start_strength* word_valid word_last word_data* scan_in}]
set logic_inputs [get_ports {tau_valid tau_stage* tau_data* done_ready rst_n scan_en test_mode}]

if {$sdc_mode eq "shift"} {
  set registered_budget [expr {0.4 * $core_period}]
  set logic_budget [expr {0.4 * $core_period}]
  set output_budget [expr {0.4 * $core_period}]
} else {
  set registered_budget 700
  set logic_budget 300
  set output_budget 700
}

set_input_delay {*}$outside -max $registered_budget $registered_inputs
set_input_delay {*}$outside -min 0 $registered_inputs
set_input_delay {*}$outside -max $logic_budget $logic_inputs
set_input_delay {*}$outside -min 0 $logic_inputs
set_output_delay {*}$outside -max $output_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
