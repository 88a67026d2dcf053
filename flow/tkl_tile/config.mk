# Tile flow settings

export DESIGN_NAME = tkl_tile
include flow/common.mk
include $(WORK_HOME)/outline.mk

export SDC_FILE = $(FLOW_DIR)/sdc/tkl_tile.flow.sdc
export TKL_FLOW_SDC = $(SDC_FILE)
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export PDN_TCL = $(FLOW_DIR)/pdn_tile.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4

# Placement
export PLACE_DENSITY = 0.64

# Clock tree
# Build the tree without the wider clock-net rule: with Metal4 given to the
# top's corridors, the incremental global route after repair spent over 20
# minutes relaxing the rule net by net. CTS_ARGS replaces the flow's own
# flags, so they are repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) $(TKL_CTS_BUFFERS) -apply_ndr none -no_insertion_delay
# No latency balancing by the tree builder: its delay buffers put the deepest
# branch at 2.5 ns and the port registers 0.4 to 0.6 ns apart. The ungated
# branch gets its own buffer, and the early port registers get delay on their
# own leaves after the tree (flow/clock_branch_tile.tcl); at placement the
# port registers then lay within 0.19 ns and every register within 1.97 ns.
# Buffers every 300 um, since at 100 um a branch across the tile took up to
# ten of them in series.
export CTS_BUF_DISTANCE = 300
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts_tile.tcl
export TKL_CLOCK_BRANCH = $(FLOW_DIR)/clock_branch_tile.tcl

# Global routing
# Repair after global routing, with its parasitics: r22 read -2.72 ns there
# (the flow's global-route report) against -0.03 ns from placement
# estimates, since the router took nets beside the Metal4 corridor in the
# crowded north-west around (two-pin nets with 105 um between their pins were
# given 490 um), and the repairs were skipped. Each call leaves its last
# overflow to the detailed router.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_tile.tcl
export SKIP_INCREMENTAL_REPAIR = 0
