# Sign-off of the tile
include = "signoff/tkl_tile.limits.toml"
design = "designs/tkl_tile.json"
patience = 2.0

[files]
synth = "build/tkl_tile/results/ihp-sg13g2/tkl_tile/base/1_2_yosys.v"
odb = "build/tkl_tile/results/ihp-sg13g2/tkl_tile/base/6_final.odb"
gds = "build/tkl_tile/results/ihp-sg13g2/tkl_tile/base/6_final.gds"

# Scan chains
# Scan insertion after synthesis stitches the chains and rewires scan_out, which
# the RTL ties low until then. Holding scan_en low keeps the clock gates' test
# enables closed in the function checks, as in mode func.
[[inserted]]
ports = ["scan_out*", "scan_in*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the four scan chains are stitched after synthesis, and scan_out is tied low in the RTL until then"

[[mode]]
name = "func"
sdc = ["flow/sdc/tkl_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/tkl_tile.shift.sdc"]

# Port budgets of the tile
# The top's feeder and configuration registers drive the tile's inputs and its
# merge and configuration registers take its outputs, so each side gets 40%
# of the period: inputs arrive by 3.0 ns and outputs are required 3.0 ns
# before the edge, which leaves the top 3.0 ns less setup for its wires.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Memories of the top, which the tile's bench simulates around it
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
