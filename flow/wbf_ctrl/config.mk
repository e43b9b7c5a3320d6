# Writeback control layout settings

export DESIGN_NAME = wbf_ctrl
include $(FLOW_DIR)/settings.mk

# Floorplan and grid
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.70
