# ============================================================================
# layout.mk : distinct filter repair, clock tree and report settings
# ============================================================================

# ============================================================================
# Repair (ps)
# ============================================================================
# The second layout lost setup and hold from global to detailed routing:
# the worst setup slack stayed near -63 ps but its total went from -141 to
# -11,849 ps, and fast-corner hold went from -4.2 to -7.1 ps. Repair keeps
# 30 ps of setup in hand for that, and 10 ps of hold, since the detailed
# routing session repairs hold again. With 20 ps the hold cells filled the
# receive FIFOs' squares: on attempt 3w's tree before repair (fast corner)
# 22,732 endpoints were short of 20 ps by 207.6 ns in all, and 6,152 short
# of 10 ps by 87.9 ns.
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 30
export TNS_END_PERCENT        = 100

# The flow's slew estimates ran under the extracted ones: its last report
# read no slew miss where sign-off found 436 pins over 320 ps at the slow
# corner. Repair aims 20% below the limits.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20

# ============================================================================
# Clock tree
# ============================================================================
# Leaves of at most 20 flops within 20 um keep the clock edge under 60 ps at
# the typical corner. The tree builder hangs every clock gate on a tree of
# its own and balances it against the free flops with delay buffers. Its
# stock leaves there drove gates 100 um apart through one long wire, which
# is slow at every corner while the delay buffers speed up at the fast one,
# so gated flops were 190 ps late at the fast corner. Gate leaves of at most
# 4 gates within 20 um keep both branches made of buffers. Repair runs in
# POST_CTS_TCL, after the partition feeds and with the constraints read
# again.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
                                -sink_clustering_size 20 -sink_clustering_max_diameter 20 \
                                -macro_clustering_size 4 -macro_clustering_max_diameter 20
export PRE_CTS_TCL            = $(LEVEL_DIR)/clock.tcl
export POST_CTS_TCL           = $(LEVEL_DIR)/clock.tcl

# ============================================================================
# Global route
# ============================================================================
# A partition pin on the stack's edge lies in a routing cell that the
# partition's bloated obstruction fills, which global routing reads as one
# wire of overflow. Detailed routing reaches those pins from outside, so
# global routing goes on past that overflow, and its count is judged from
# the congestion report.
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
                                -allow_congestion

# ============================================================================
# Reports
# ============================================================================
export PRE_FINAL_REPORT_TCL   = $(LEVEL_DIR)/layer_rc.tcl
export SKIP_REPORT_METRICS    = 1
