# clock tree
# cts_prepare.tcl builds the core clock's trunk and H-tree and names the nets
# that the tree builder works on. The tree step repairs nothing itself:
# cts_finish.tcl reads the constraints again once the tree stands, since the
# port delays count from its mean arrival, and then repairs setup and hold.
export TIMING_SDC = $(PROJECT_DIR)/constraints/fecd_func.sdc
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export CTS_MAX_SKEW = 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl

# Clock nets above the leaves route on M6 and M7.
export MIN_CLK_ROUTING_LAYER = M6

# fillers before detailed routing
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/fill_rows.tcl
