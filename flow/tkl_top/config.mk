# Top flow settings

export DESIGN_NAME = tkl_top
include flow/common.mk
include $(WORK_HOME)/outline.mk

export SDC_FILE = $(FLOW_DIR)/sdc/tkl_top.flow.sdc
export TKL_FLOW_SDC = $(SDC_FILE)

# Synthesis reads no tile view, since the tile stays a black box
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)

# Tile views, from the placed tile until it is routed
TILE_VIEWS ?= build/tkl_tile/views
export SYNTH_BLACKBOXES = tkl_tile
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(TILE_VIEWS)/tkl_tile.lef
export ADDITIONAL_LIBS = $(SRAM_TYP_LIBS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_SLOW_LIBS) $(TILE_VIEWS)/tkl_tile_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_FAST_LIBS) $(TILE_VIEWS)/tkl_tile_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_TYP_LIBS) $(TILE_VIEWS)/tkl_tile_typ.lib
TILE_GDS ?= build/tkl_tile/results/$(PLATFORM)/tkl_tile/base/6_final.gds
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds) $(TILE_GDS)

# Floorplan
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros_top.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export PDN_TCL = $(FLOW_DIR)/pdn_top.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export TKL_ROW_HALO = 2.4 3.78

# Placement
export PLACE_DENSITY = 0.60
# Without routability mode: in it the placer raised its target density to
# 0.87 after inflating cells (r23), and packed the logic column's ends, beside
# the raw SRAMs and the northern merge, to 92-96% before the tree while its
# middle stood near 50%. After the tree and hold repair those ends passed 100%
# and legalization failed (DPL-0036, r24 to r26).
export GPL_ROUTABILITY_DRIVEN = 0
# Let legalization reach past a tile's half width, since global placement can
# leave a few cells over a tile, farther than the default reach from a row.
export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 300}
# After the tree and its repairs the reach stays within the logic column and
# its neighbours: 2000 um there scattered cells up to 972 um and cost 25% of
# wire (r21), while 400 by 100 um left two flops beside the raw SRAMs without
# a place (r27), so the reach runs along the column.
export TKL_LEGALIZE_ARGS ?= -max_displacement {300 250}
# Repeaters on scan_mode's net, which case analysis holds constant, so that
# neither buffer_ports nor repair_design buffers it (flow/port_repeaters.tcl;
# four pins at 2.79 ns against 2.507 in r89t). On r89t's placement a hop of
# 600 um gave 11 sg13g2_buf_4 and at most 0.165 ns at a load, estimated.
export PRE_RESIZE_TCL = $(FLOW_DIR)/port_repeaters.tcl
# Repeaters on every wire over 1,000 um after the placement repair
# (flow/long_wires_top.tcl): r125t's control nets kept single hops of 1 to
# 2 mm that no ECO round took back. With them, r128 read -1.591 ns before
# the rounds (r125t: -1.310 ns), and its rounds met every limit and port
# register from round 4 on, with -0.241 ns of setup at their best level
# (r128e; r125t's rounds read -0.453 to -1.293 ns).
export POST_RESIZE_TCL = $(FLOW_DIR)/long_wires_top.tcl
export TKL_MAX_WIRE_LENGTH = 1000
export TKL_CONSTANT_PORTS = scan_mode
export TKL_REPEATER_CELL = sg13g2_buf_4
export TKL_REPEATER_HOP = 600

# Global routing
# Set the layers, then add the diodes at the tiles' and SRAMs' edges
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_top.tcl
# With the wider logic column the overflow fell from 447 after 5 rounds to 6
# after 30 (r32), and to 177 after 50 on the next placement (r33), all in the
# cells that straddle the tiles' east and west edges, where a tile leaves only
# Metal5 and the pins' own Metal3. The detailed router, which sees the real
# shapes there, takes that remainder (flow/global_route_top.tcl). Rounds past
# 30 gained nothing (186 after 30 in r33, 177 after 50).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
# Repair after global routing, with its parasitics: without it the routed
# top r37 kept 881 slew and 372 capacitance misses and -5.95 ns of setup
# (sign-off run r38). Its incremental reroutes once took longer than the
# routing itself; every call now leaves its overflow to the detailed router.
export SKIP_INCREMENTAL_REPAIR = 0
# No antenna repair at global route: after its diodes (375 in one round) the
# incremental reroute among the remaining overflow had not ended after 15
# minutes, twice (r35, r36). The diodes at the tiles' and SRAMs' edges stay
# (flow/macro_antennas.tcl), and the repair runs after detailed routing
# instead, at most two rounds, with a margin of TKL_ANTENNA_MARGIN percent
# for the shapes that check_antennas does not count (the flow's own repair
# there has no margin, so flow/detail_route_antennas.tcl takes its place).
# The ECO rounds repair with the same margin (flow/eco_route_end.tcl).
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
export TKL_ANTENNA_MARGIN = 10
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route_antennas.tcl
# Detailed routing on the top's own layers: the global router keeps
# TopMetal1 at zero capacity so that Metal5 stays open over the macros
# (flow/fastroute.tcl), and the detailed router, which takes its layers from
# the block, put 9 nets there in r37
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route_top.tcl
# Detailed routing within a session's time: at most 30 passes
export DETAILED_ROUTE_END_ITERATION = 30

# Clock tree
# Keep the tree's buffers off the tiles and SRAMs: a buffer at the middle of a
# tile lies beyond the legalizer's reach from any row, and the tree step then
# stops with DPL-0036. CTS_ARGS replaces the flow's own flags, so they are
# repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) $(TKL_CTS_BUFFERS) -obstruction_aware -apply_ndr none
# Without the wider clock-net rule, as at the tile: at the fixed outline the
# global router restarted its 30 rounds each time it relaxed the rule on a
# few more clock nets, and had not ended after 85 minutes (r49, stopped).
# Buffers every 300 um: the column is 4 mm long, and at 100 um the top's
# registers came out at 2.8 to 5.1 ns behind up to 40 buffers (placement
# estimate).
export CTS_BUF_DISTANCE = 300
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts_top.tcl

# The tree builder gives its delay buffers the root buffer's type. The top's
# registers wait for the tiles' insertion delay through about 400 of them,
# which as sg13g2_buf_16 took 18,000 um2 of the logic column (r23), so the
# top's root is an sg13g2_buf_8 as well.
export TKL_CTS_BUFFERS = -root_buf sg13g2_buf_8 -buf_list sg13g2_buf_8
