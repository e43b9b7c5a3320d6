# Lane slice layout settings

export DESIGN_NAME = wbf_slice
include $(FLOW_DIR)/settings.mk

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SLOW_MACRO_LIBS = $(ADDITIONAL_LIBS)
export TYPICAL_MACRO_LIBS = $(ADDITIONAL_LIBS)
export FAST_MACRO_LIBS = $(ADDITIONAL_LIBS)

# SRAM clocks join the register tree after it is built
export SRAM_MASTERS = fakeregfile_64x64
export SRAM_CLOCK_PINS = rclk wclk
export SRAM_CLOCK_BUFFER = BUFx6f_ASAP7_75t_R

# Floorplan and grid
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/sram_place.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
