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

# Hold repair as in release 1.1: plain buffers (the flow's make gives this
# level the platform's whole bar on xp cells) and no recovery after global
# route. With the hold buffers recovered the control's cells fell to 55.5%
# of its core, under the specification's 58% less 2 points, at the outline
# that the top's floorplan fixes (run record Hold buffer recovery).
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_antennas.tcl
