# clock tree, held to the Liberty fanout limit of 8. No buffer distance is given, because the tree
# builder raised 100 um to its floor of 40 rows (151 um) and then built 35 levels and 2.6 ns of insertion.
# CTS_TOOL_ARGS comes from tools/tools.mk and bounds the tree's skew.
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 50 $(CTS_TOOL_ARGS)

# timing is repaired once the port budgets follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS = $(PROJECT_ROOT)/constraints/func.sdc
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
