include = "signoff/row_lane.limits.toml"
design = "designs/row_lane.json"

# The database is the routed one. "-D stage=3_place" points the checks that read no
# parasitics at the placed database while working.
[vars]
stage = "6_final"

[files]
synth = "build/row_lane/results/asap7/row_lane/base/1_2_yosys.v"
odb = "build/row_lane/results/asap7/row_lane/base/$stage.odb"
gds = "build/row_lane/results/asap7/row_lane/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/row_lane.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/row_lane.sdc"]
vars = { SDC_MODE = "shift" }

# MACROS
# The lane holds no SRAM, but its bench is the top's, which does.
[[macro]]
name = "fakeram_256x64"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "The flow swaps the flops for SDFH scan flops and stitches the chain after global placement. The RTL ties scan_out low."

# PORT BUDGETS
# The lane's own budgets, derived from the top in the flow notes. Registered inputs and all
# outputs leave most of the period to the top; tau_* and done_ready feed logic in the lane.
[[timing.port]]
name = ["start_*", "word_*", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = ["tau_*", "done_ready", "rst_n", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["done_*", "lane_ready", "scan_out"]
modes = ["func"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
