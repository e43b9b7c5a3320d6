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

# Placement. The stock port buffers were pulled into the foot, so each
# port gets its buffer placed and fixed beside its pin before placement.
# In revision A the issue channel keeps the repeaters that repair gives its
# long wires, and the clock and test ports keep theirs. In revision B's
# narrower band those repeaters left up to 14.2 fF of wire on an issue pin,
# which a timing view's single pin capacitance reads 4.4 ps optimistic on
# hold, so there the issue pins get buffers too.
export PLACE_DENSITY = 0.50
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/port_buffers.tcl
# Revision B's issue pins carry their buffers through a long band to the
# control, where a BUFx2 took 53 ps at the slow corner
export PORT_BUFFER_CELL = $(if $(filter B,$(TOP_REVISION)),BUFx4_ASAP7_75t_R,BUFx2_ASAP7_75t_R)
export PORT_BUFFER_SKIP = clk test_mode scan_en scan_in* scan_out* $(if $(filter B,$(TOP_REVISION)),,iss_*)
export PORT_BUFFER_ROWS = 16

# The top's 15 scan flops are chained by name, and repair swaps no pins,
# which would also rebuild logic cones, so that both revisions keep one
# netlist but for buffers and sizes however their cells are placed
export SCAN_STITCH_ORDER = name
export SKIP_PIN_SWAP = 1

# Repair setup to 20 ps over zero, because sign-off's extraction reads the
# top's long wires slower than the flow's: the issue channel into u_ctrl
# had +26.4 ps in the flow's last report and +7.7 ps at sign-off
export SETUP_SLACK_MARGIN = 20

# Global route; the repair that follows it is left to the routing stage,
# because on the first runs it buffered the channel buses over and over
export SKIP_INCREMENTAL_REPAIR = 1
