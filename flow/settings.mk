# Layout settings shared by every level

# Platform and corner
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export NUM_CORES = 8

# Inputs from synthesis and constraints
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# Floorplan
include $(FLOORPLAN_DIR)/floorplan.mk
export FLOORPLAN_TCL = $(FLOORPLAN_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/$(DESIGN_NAME)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PIN_CORNER = 2
export PLACE_PINS_ARGS = -corner_avoidance $(PIN_CORNER) -min_distance 1 -min_distance_in_tracks

# Placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/placed_repair.tcl
export GDS_ALLOW_EMPTY = fake.*
