kind = "block"
kit = "asap7"
cells = 30000                      # top-level logic only, twice its estimate of 15,000; row_lane copies are macros here

[limits]
ir_drop_pct = 2.25                 # the top's share of 3%; row_lane holds 0.75%

[timing]
max_delay_ns = 0.943               # FIFO Gray pointers and reset inputs: one core period

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["ch_clk"]
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.067]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["ch_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.067]

# PORTS
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
against = "mean"
load_ff = 4.0

[[timing.port]]
name = ["ch0_*", "ch1_*"]
modes = ["func"]
input_ns = [0.0, 1.11]
output_ns = [0.0, 1.11]
against = "mean"
load_ff = 10.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0      # each SRAM at full rate

# THROUGHPUT
[[goal]]
figure = "codeword_lane_cycles"    # 192 cycles a codeword at four lanes, scaling with the lane count
value = "bench_codeword_cycles * bench_row_lanes"
max = 768

# OUTLINE
[[goal]]
figure = "die_area_um2"            # 282.96 x 176.85 um: the 48% outline of the frozen netlist, 1.6:1
max = 50042
