# MODE
# Sign-off reads this file once for each mode with SDC_MODE set to func or shift. The flow
# leaves it unset, which times func with scan_en free so that shift paths get hold repair.
set sdc_mode implementation
if {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
}
if {$sdc_mode ni {implementation views func shift}} {
  error "pronghorn_ecc.sdc: unknown SDC_MODE $sdc_mode"
}
# The hand-off views are written in the implementation mode with a plain input transition,
# because write_timing_model would fold a driving cell's delay into every arc.
set plain_inputs [expr {$sdc_mode eq "views"}]
if {$plain_inputs} {
  set sdc_mode implementation
}

if {$sdc_mode eq "shift"} {
  set core_period 10000
  set channel_period 10000
} else {
  set core_period 943
  set channel_period 2222
}

# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# CHANNEL CLOCK
# Asynchronous to core_clk. There are no clock groups. Every path between the two domains
# is bounded below, so any other one would show up as a failing cross-clock path.
create_clock -name ch_clk -period $channel_period [get_ports ch_clk]
set_clock_uncertainty -setup 67 [get_clocks ch_clk]
set_clock_uncertainty -hold 8 [get_clocks ch_clk]

# TEST PINS
if {$sdc_mode eq "shift"} {
  # Shift mode: the chains load and unload through SI.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: clock gates open, reset synchronizers bypassed.
  set_case_analysis 1 [get_ports test_mode]
  # Shift mode: the tester keeps both resets released while it shifts.
  set_case_analysis 1 [get_ports core_rst_n]
  # Shift mode: the tester keeps both resets released while it shifts.
  set_case_analysis 1 [get_ports ch_rst_n]
} else {
  # Functional timing: test bypasses off. The flow holds test_mode at 0 too. Held at 1, OpenSTA
  # would leave the gated registers untimed, and free, the reset bypass would put every flop
  # under the reset bound.
  set_case_analysis 0 [get_ports test_mode]
}
if {$sdc_mode eq "func"} {
  # Functional mode: no scan shift.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "implementation"} {
  # scan_en is left free in the flow only to expose the SI paths to hold repair. It reaches
  # flops of both clocks and changes only at the tester's pace, so it is bounded to one core
  # period instead of a clocked check.
  set_max_delay 943 -ignore_clock_latency -from [get_ports scan_en]
  # scan_en: no hold relation to either clock.
  set_false_path -hold -from [get_ports scan_en]
}

# DRIVERS AND LOADS
if {$plain_inputs} {
  set_input_transition 25 [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set channel_outputs [get_ports {ch0_tdata* ch0_tuser ch0_tlast ch0_tvalid ch1_tdata* ch1_tuser ch1_tlast ch1_tvalid}]
set_load 4 [all_outputs]
# Channel outputs drive a repeated route to sequencers across the die.
set_load 10 $channel_outputs
if {$sdc_mode eq "implementation"} {
  # Flow only. Nets of more than 64 loads came out of extraction with up to 1.85 times the
  # slew that global route estimated for them, past what SLEW_MARGIN covers, so repair
  # splits them.
  set_max_fanout 64 [current_design]
}

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set channel_outside [at_mean_arrival ch_clk]

# HOST STREAM
set host_inputs [get_ports {host_tdata* host_tuser host_tlast host_tvalid}]
set host_outputs [get_ports {host_tready host_restart host_error host_encoding}]
if {$sdc_mode eq "shift"} {
  set host_budget [expr {0.4 * $core_period}]
} else {
  set host_budget 425
}
set_input_delay {*}$core_outside -max $host_budget $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max $host_budget $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# CHANNEL STREAMS
set channel_inputs [get_ports {ch0_tready ch1_tready}]
if {$sdc_mode eq "shift"} {
  set channel_budget [expr {0.4 * $channel_period}]
} else {
  set channel_budget 1110
}
set_input_delay {*}$channel_outside -max $channel_budget $channel_inputs
set_input_delay {*}$channel_outside -min 0 $channel_inputs
set_output_delay {*}$channel_outside -max $channel_budget $channel_outputs
set_output_delay {*}$channel_outside -min 0 $channel_outputs

# SCAN
# Chains 0 to 6 shift on core_clk and chain 7 on ch_clk. Scan ports get 40% of their clock's period.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$channel_outside -max [expr {0.4 * $channel_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$channel_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$channel_outside -max [expr {0.4 * $channel_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$channel_outside -min 0 [get_ports {scan_out[7]}]

# RESET INPUTS
# core_rst_n and ch_rst_n are asynchronous and reach only the reset synchronizers. Their
# paths are bounded to one core period, and a hold check has no meaning for them.
set reset_inputs [get_ports {core_rst_n ch_rst_n}]
if {$sdc_mode ne "shift"} {
  # Asynchronous reset inputs: bounded to one core period instead of a clocked check.
  set_max_delay 943 -ignore_clock_latency -from $reset_inputs
  # Asynchronous reset inputs: no hold relation to either clock.
  set_false_path -hold -from $reset_inputs
}

# CLOCK DOMAIN CROSSINGS
# Every path between the domains ends on the first stage of a two-flop synchronizer (FIFO
# Gray pointers and the reset handshake), or is a FIFO word that the read side takes only
# after its pointer has crossed. Each is bounded to one core period, without a hold check.
set first_stages [get_pins */first_stage*/D]
# Synchronizer inputs: bounded to one core period instead of a clocked check.
set_max_delay 943 -ignore_clock_latency -to $first_stages
# Synchronizer inputs: no hold relation between the domains.
set_false_path -hold -to $first_stages

if {$sdc_mode eq "implementation"} {
  # The flow swaps the flops for scan flops after reading this file, and an exception loses the
  # flops that it names. The FIFO words are therefore bounded from clock to clock here, which
  # covers the same paths, because core_clk reaches ch_clk only through the FIFOs and synchronizers.
  set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ch_clk]
  # FIFO words read in ch_clk: no hold relation between the domains.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ch_clk]
} else {
  set fifo_words [get_cells *u_fifo/entries*word*]
  # FIFO words read in ch_clk: bounded to one core period instead of a clocked check.
  set_max_delay 943 -ignore_clock_latency -from $fifo_words -to [get_clocks ch_clk]
  # FIFO words read in ch_clk: no hold relation between the domains.
  set_false_path -hold -from $fifo_words -to [get_clocks ch_clk]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view, so it takes 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
# The lane's Liberty views take 0.87 early instead of 0.95, because write_timing_model gives
# each output a single arc, from the late analysis. Flat timing reads the lane's netlist,
# where the pattern matches nothing.
set lane_views [get_lib_cells -quiet */row_lane]
if {[llength $lane_views]} {
  set_timing_derate -early 0.87 -cell_delay $lane_views
}
