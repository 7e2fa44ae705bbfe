# =============================================================================
# cts.mk    Clock tree settings for nitratine_fcd
# =============================================================================

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# clock_tree.tcl builds the trunks, the H-tree, the taps and the core
# clock's leaves, and hands the fabric clock's tap and gated nets to the
# stage's tree builder through CTS_ARGS. Leaves of at most 6 sinks leave room
# for the ECO's flops within the kit's fanout limit of 8. Over the register
# block's small area, a buffer distance of 200 um left the tree builder's
# roots with 16 loads, and 60 um keeps them within the limit.
export PRE_CTS_TCL      = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL     = $(FLOW_DIR)/clock_finish.tcl
export CTS_CLUSTER_SIZE = 6
export CTS_BUF_DISTANCE = 60
export CTS_BUF_LIST     = sg13g2_buf_4 sg13g2_buf_8

# The tree builder took sg13g2_buf_16 for all 95 buffers of the fabric tree,
# 4,293 um2 in the register block, where they made up 24 to 29% of the
# densest windows after the tree (run grt-1304). It drives the inner levels
# with CTS_TREE_BUF and every leaf, besides the root, with the root buffer,
# so both are sg13g2_buf_8 (run grt-1426 still had 48 sg13g2_buf_16 leaves
# on 3 to 7 loads). A leaf drives at most 8 flops and a tree buffer two
# branches of the block.
export CTS_ROOT_BUF = sg13g2_buf_8
export CTS_TREE_BUF = sg13g2_buf_8

# Trunk buffers stand at most 1.2 times CLOCK_TRUNK_SPACING apart, H-tree
# buffers 1.2 times CLOCK_BRANCH_SPACING, and taps cover one square of
# CLOCK_TAP_SIZE. Clock nets longer than CLOCK_WIRE_LIMIT are cut after the
# tree, which leaves the trunk alone. The trunk's 2,448 um to the core centre
# take three stages at 800 um, one fewer than at 700 um.
export CLOCK_TRUNK_SPACING  = 800
export CLOCK_BRANCH_SPACING = 700
export CLOCK_TAP_SIZE       = 400
export CLOCK_WIRE_LIMIT     = 1000

# -----------------------------------------------------------------------------
# Repair after the tree
# -----------------------------------------------------------------------------

# The stage's repair would run before the constraints see the built tree, so
# clock_finish.tcl reads them again and repairs. SDC_FILE is unset by then.
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILE          = $(PROJECT_ROOT)/constraints/nitratine_fcd.flow.sdc
export HOLD_SLACK_MARGIN      = 0.05
