# CONSTRAINTS AFTER THE TREE
# The stages from the tree on read the layout's own constraints, in which scan_en is free.
export LAYOUT_SDC = $(FLOW_DIR)/layout.sdc

# SPARE CELLS
# The spares go in after global placement and before legalization, so the flow up to global
# placement is the same with and without them. The plan is written by flow/spares.py from the
# globally placed DEF. A grid cluster named in SPARE_THINNED_CLUSTERS keeps only its flops, INVx1,
# BUFx2, NAND2 and NOR2, for a region that the global-route congestion calls to be thinned.
export SPARE_PLAN = $(FLOW_BUILD)/spares/spares.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/insert_spares.tcl
export SPARE_THINNED_CLUSTERS =

# REPAIR
# The constraints hold the sign-off uncertainties, so the hold margin only covers the gap between the
# wires that repair estimates and those that sign-off extracts. On the routed netlist of run r4, the
# hold slack at FF from placement estimates exceeded the extracted one by at most 8.3 ps (99% within
# 3.3 ps) on the 6,057 endpoints estimated under 25 ps, so 10 ps covers it. The margin applies at
# both corners that the flow loads but binds only at FF, since the worst hold slack at SS was 32.6 ps.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5

# CLOCK TREE
# The tree is built without timing repair; the post-tree hook joins the memories to the register tree,
# reads the constraints again and repairs.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_sinks.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L -max_skew 30

# GLOBAL ROUTE
# After repair, cells whose paths keep this much setup slack at global route go back to LVT. The
# global-route estimate lay 13 ps under the extracted slack of the signed-off layout of release 1.0
# (+17.1 against +30.6 ps), so 20 ps keeps sign-off clear of the +20 ps that the release asks.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/routed.tcl
export RECOVERY_SETUP_MARGIN = 20

# FINAL
# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final report.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl

# SHARED AND LEVEL SETTINGS
# The stages after global placement read this file, so that a change here leaves the floorplan and the
# placement as they are. The settings up to placement and the level's own come after the ones above,
# so that the level's file, read last, can set any of them.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
