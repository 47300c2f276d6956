kind = "block"
kit = "asap7"
cells = 30000                      # one lane, twice its estimate of 15,000

[limits]
ir_drop_pct = 0.75                 # the lane's share of 3%; the top holds 2.25%

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[routing]
top_layer = "M7"
top_supply_layer = "M9"
