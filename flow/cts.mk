# =============================================================================
# cts.mk    Clock tree settings for nitratine_fcd
# =============================================================================

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# clock_tree.tcl builds the trunks and the H-tree and hands the taps and the
# gated nets to the stage's tree builder through CTS_ARGS. Leaves of at most
# 6 sinks leave room for the ECO's flops within the kit's fanout limit of 8.
# At a buffer distance of 350 um the tree builder's roots drove 16 loads.
export PRE_CTS_TCL      = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL     = $(FLOW_DIR)/clock_finish.tcl
export CTS_CLUSTER_SIZE = 6
export CTS_BUF_DISTANCE = 200
export CTS_BUF_LIST     = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

# -----------------------------------------------------------------------------
# Repair after the tree
# -----------------------------------------------------------------------------

# The stage's repair would run before the constraints see the built tree, so
# clock_finish.tcl reads them again and repairs. SDC_FILE is unset by then.
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILE          = $(PROJECT_ROOT)/constraints/nitratine_fcd.flow.sdc
export HOLD_SLACK_MARGIN      = 0.05
