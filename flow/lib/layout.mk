# ============================================================================
# layout.mk : clock tree, repair and routing settings of the partitions
# ============================================================================

# ============================================================================
# Clock tree
# ============================================================================
# Leaves of at most 20 flops within 20 um keep the clock edge under 60 ps
# at the typical corner. Repair runs in POST_CTS_TCL, after the tree trims
# and with the constraints read again.
export PRE_CTS_TCL             = $(LEVEL_DIR)/clock.tcl
export POST_CTS_TCL            = flow/lib/post_cts.tcl
export CTS_BUF_LIST            = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE        = 20
export CTS_CLUSTER_DIAMETER    = 20
export SKIP_CTS_REPAIR_TIMING  = 1

# ============================================================================
# Repair (ps)
# ============================================================================
# The hold margin leaves room for the 4 to 6 ps that flat timing loses
# inside a block.
export HOLD_SLACK_MARGIN       = 10
export SETUP_SLACK_MARGIN      = 0
export TNS_END_PERCENT         = 100

# Routing settings stand in their own file, so that a change there reruns
# the flow from detailed routing and not from the clock tree.
include flow/lib/route.mk
