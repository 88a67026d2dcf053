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

# The top's bench
# The tile's own bench in designs/tkl_tile.json drives its ports directly. The top's bench
# reaches the four tiles through the feeder, the merge and the APB bridge.
[[extra_bench]]
top = "tkl_tb"
files = ["rtl/tkl_apb_slave.sv", "rtl/tkl_bridge_core.sv", "rtl/tkl_cfg_link.sv", "rtl/tkl_desc_queue.sv",
         "rtl/tkl_feeder.sv", "rtl/tkl_l1a.sv", "rtl/tkl_merge_final.sv", "rtl/tkl_raw_slots.sv",
         "rtl/tkl_raw_writer.sv", "rtl/tkl_readout.sv", "rtl/tkl_regs.sv", "rtl/tkl_reset.sv", "rtl/tkl_slice.sv",
         "rtl/tkl_sort4.sv", "rtl/tkl_sram_256x32.sv", "rtl/tkl_sram_256x64.sv", "rtl/tkl_sync.sv",
         "rtl/tkl_trk_queue.sv", "rtl/tkl_west.sv", "rtl/tkl_top.sv", "tb/tkl_tb.sv"]
plusargs = ["+test=workload", "+test=occupancy", "+test=idle", "+test=stall", "+test=l1a", "+test=west",
            "+test=fit", "+test=edges", "+test=range", "+test=apb +scan_mode=1", "+test=reset +seed=1",
            "+test=reset +seed=6"]
timescale = "1ns/1ps"

# Memories of the top, which the tile's bench simulates around it
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Constant outputs and unread inputs of the frozen RTL
# The registers that a tile holds have no field above bit 12, and bits 1:0 of
# an address are ignored (Tracklet processor interface, Registers), so the
# upper read bits are zero and the upper write bits and the byte offset are
# not read.
[[allow]]
what = "constant_output"
names = ["cfg_rdata[13]", "cfg_rdata[14]", "cfg_rdata[15]", "cfg_rdata[16]", "cfg_rdata[17]",
         "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]",
         "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]",
         "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "no register that a tile holds has a field above bit 12, and bits not listed read as zero"

# In the tracklet word (Tracklet processor interface, East edge) bit 31, the
# type, is 0 and bits 23:21 are reserved as 0; bit 26, the unit, is 0 in word
# 0, which fit unit 0 always sends.
[[allow]]
what = "constant_output"
names = ["tile_trk_data[21]", "tile_trk_data[22]", "tile_trk_data[23]", "tile_trk_data[26]",
         "tile_trk_data[31]", "tile_trk_data[53]", "tile_trk_data[54]", "tile_trk_data[55]",
         "tile_trk_data[63]"]
reason = "type bit and reserved bits of the tracklet word are 0, and word 0 always comes from fit unit 0"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]",
         "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]",
         "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]",
         "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]",
         "cfg_wdata[31]"]
reason = "bits 1:0 of an address are ignored, and no register that a tile holds has a field above bit 12"
