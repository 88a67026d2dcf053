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
