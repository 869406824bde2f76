# ============================================================================
# config.mk : verify store flow settings
# ============================================================================

# ============================================================================
# Design
# ============================================================================
export DESIGN_NAME            = verify_store
export PLATFORM               = asap7
export LEVEL_DIR              = flow/verify_store

# Only the package and the top file are named; slang finds every other
# module in rtl/ by its file name.
export VERILOG_FILES          = rtl/ddf_pkg.sv rtl/verify_store.sv
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SLANG_ARGS       = -y rtl --libext .sv

export SDC_FILE               = constraints/verify_store/flow.sdc
export PARTITION_SDC          = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 938

# ============================================================================
# Register file macro
# ============================================================================
export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY        = fake.*

# Repair aims each slew 20% under the limit. Without a margin the routed
# scan enable of lane 3 and one scan input reached 0.3315 ns at the slow
# corner against 0.32 (run store7): repair sizes at placement and global
# route estimates, and the ECO repairs setup and hold only.
export SLEW_MARGIN            = 20

include flow/lib/partition.mk

# Setup repair aims 15 ps above zero (the partitions' flow aims 0), so that
# the route stage meets setup in the ECO's session and the database passes
# on unchanged. On the store's eighth layout the route stage read -12.3 ps,
# and after the ECO's reroute of every net a register file's write enable,
# which also carries the macro's hold delay, read -53.6 ps (runs store7 and
# store8).
export SETUP_SLACK_MARGIN     = 15
