include = "signoff/pronghorn_ecc.limits.toml"
design = "designs/pronghorn_ecc.json"
patience = 3

# The database is the routed one. "-D stage=3_place" points the checks that read no
# parasitics at the placed database while working.
[vars]
stage = "6_final"

[files]
synth = "build/pronghorn_ecc/results/asap7/pronghorn_ecc/base/1_2_yosys.v"
odb = "build/pronghorn_ecc/results/asap7/pronghorn_ecc/base/$stage.odb"
gds = "build/pronghorn_ecc/results/asap7/pronghorn_ecc/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/pronghorn_ecc.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/pronghorn_ecc.sdc"]
vars = { SDC_MODE = "shift" }

# MACROS
[[macro]]
name = "fakeram_256x64"

# Each copy's power in the top's power and drop checks is the lane's own sign-off figure,
# which signoff takes by default for a hardened block.
[[macro]]
name = "row_lane"
lef = "build/row_lane/abstract/row_lane.lef"
gds = "build/row_lane/results/asap7/row_lane/base/6_final.gds"
lib = { slow = "build/row_lane/abstract/row_lane_slow.lib", typical = "build/row_lane/abstract/row_lane_typical.lib", fast = "build/row_lane/abstract/row_lane_fast.lib" }

# RESET INPUTS
# In test_mode the resets bypass the synchronizers. There is no capture mode, and shift mode
# only shifts the chains and is not searched, so the entry stands for func alone.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ch_rst_n"]
modes = ["func"]
reason = "Asynchronous reset inputs. Each domain's reset_control sequence samples both of them through its own two-flop synchronizer."

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["*u_fifo/write_gray*", "*u_fifo/write_pointer[3]*", "*u_fifo/read_gray*"]
reason = "Gray-coded FIFO pointers. Synthesis merges the top Gray bit of the write pointer with the top bit of the binary pointer, so that register crosses too."

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control/core_held*", "u_reset_control/core_closed*", "u_reset_control/ch_held*", "u_reset_control/ch_closed*"]
reason = "Reset handshake: each domain tells the other that its port is closed and that its logic is held."

[[crossing]]
scheme = "qualified"
from = ["*u_fifo/entries*word*"]
reason = "FIFO words, read in ch_clk only after the write pointer that covers them has crossed."

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "row_lane/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps the flops for SDFH scan flops and stitches eight chains through the lanes after global placement. The RTL ties scan_out low and each lane's scan_in to 0. The stitch drives a lane's scan_in from the chain, and the lane ignores it with scan_en at 0, so it is held at 0 for the comparison."
