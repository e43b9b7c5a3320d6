# Top layout settings

export DESIGN_NAME = wbf
include $(FLOW_DIR)/settings.mk

# Partitions enter as blocks from their routed views, with a view for
# each corner and their GDS for the merge
export ADDITIONAL_LEFS = $(PARTITION_LEFS)
export ADDITIONAL_LIBS = $(PARTITION_LIBS)
export SLOW_MACRO_LIBS = $(PARTITION_LIBS)
export TYPICAL_MACRO_LIBS = $(PARTITION_TYPICAL_LIBS)
export FAST_MACRO_LIBS = $(PARTITION_FAST_LIBS)
export ADDITIONAL_GDS = $(PARTITION_GDS)

# Floorplan and grid
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/partition_place.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl

# Routing layers; the partitions are crossed on M7 alone
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement; every data port lands in a partition's register right below
# its pin, so a port buffer would only pull the wire into the foot
export PLACE_DENSITY = 0.50
export DONT_BUFFER_PORTS = 1

# Global route; the repair that follows it is left to the routing stage,
# because on the first runs it buffered the channel buses over and over
export SKIP_INCREMENTAL_REPAIR = 1
