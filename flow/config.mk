FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow

# DESIGN
export DESIGN_NAME = mvdr_engine
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# LIBRARIES
# LVT first, SLVT only where timing repair asks for it; the memories' views are typical only.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# flow/floorplan.py writes the macro sites in this outline and measures the starting utilization. The
# pins are placed with the floorplan, so the flow's own pin step is skipped.
export FLOORPLAN_PLAN = $(FLOW_BUILD)/floorplan/floorplan.tcl
export PRE_FLOORPLAN_TCL = $(FLOORPLAN_PLAN)
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# POWER GRID
# M8 and M9 carry only the supplies, so their straps may widen or stand closer where a level's feed
# needs it.
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export PDN_TOP_WIDTH = 1.6
export PDN_TOP_SPACING = 1.6
export PDN_TOP_PITCH = 21.6
export POST_PDN_TCL = $(FLOW_DIR)/supplies.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/placed.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ROUTING LAYERS
# Signals stay on M2 to M7; M8 and M9 carry the power mesh and its pins.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# LEVEL
# The level's own settings are read last, so that each of its values stands over the shared one above.
export LEVEL ?= mvdr_engine
include $(FLOW_DIR)/$(LEVEL).mk
