# Flow settings shared by both levels

export PLATFORM = ihp-sg13g2
export NUM_CORES = 4
export WORK_HOME = build/$(DESIGN_NAME)
export FLOW_DIR = flow

# Sources
RTL_DIR ?= rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl

# SRAM views from the kit, since the platform folder lacks the 256x32
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
SRAM_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
SRAM_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
SRAM_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Corners
export CORNERS = slow fast

# Synthesis
# Map with ABC's area script and drop its buffers at the floorplan: on the
# tile this placed faster logic in less area than the speed script, and
# keeping the buffers bought no slack.
export ABC_CLOCK_PERIOD_IN_PS = 7500
export ABC_AREA ?= 1
export CLOCK_GATE_MIN_FLOPS ?= 2
export SYNTH_REPEATABLE_BUILD = 1

# Floorplan
export REMOVE_ABC_BUFFERS ?= 1
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl

# Placement
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
# Stitch the chains by location once the cells are placed. The skip-io
# placement does not run while every pin is placed, so its hook would see
# unplaced cells. The stitch script sources connect_supplies.tcl itself.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export TKL_SCAN_BLOCK_REPORTS = $(foreach block,$(SYNTH_BLACKBOXES),build/$(block)/reports/$(PLATFORM)/$(block)/base/scan_chains.rpt)
export POST_RESIZE_TCL = $(FLOW_DIR)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/connect_supplies.tcl

# Clock tree and repair
# Keep each leaf within the kit's fanout limit of 8, and repair timing in the
# hook after the tree so that port budgets count from the built clock.
# Clock tree buffers
# Left to itself the tree builder used sg13g2_buf_16 for every buffer: 1,259
# of them in a routed tile (57,000 um2, 11% of its cell area) and 1,498 at the
# top after its tree, where they crowded the logic column. A leaf drives at
# most eight sinks, which sg13g2_buf_8 serves at half the area. The root
# buffer also roots the tree below each clock gate and makes the latency
# balancer's delay buffers: with sg13g2_buf_16 there, 566 roots and 290 delay
# buffers of the tile (r22) took a third of the cell area in its crowded
# north-west corner, where routing then detoured, and every one toggles at
# every load. Roots and delay buffers therefore use sg13g2_buf_8 too.
export TKL_CTS_BUFFERS = -root_buf sg13g2_buf_8 -buf_list sg13g2_buf_8
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export HOLD_SLACK_MARGIN = 0.08
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export TNS_END_PERCENT = 100

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_layers.tcl

# Detailed routing and fill
# Fill without decap cells, which break the kit's rules beside some cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
