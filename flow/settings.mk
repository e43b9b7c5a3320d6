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
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/placed_repair.tcl
export GDS_ALLOW_EMPTY = fake.*

# Corners; setup is repaired at the slow corner and hold at the fast one,
# each with the macros' own views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# Clock tree; the constraints are read again behind it, so that the port
# budgets count from the built tree before timing is repaired
export FLOW_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl

# Global route
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_finish.tcl
