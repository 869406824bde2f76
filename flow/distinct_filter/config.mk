# ============================================================================
# config.mk : distinct filter top level flow settings
# ============================================================================

# ============================================================================
# Design
# ============================================================================
export DESIGN_NAME            = distinct_filter
export PLATFORM               = asap7
export LEVEL_DIR              = flow/distinct_filter

# The partitions are hardened blocks here. Only the top's own modules are
# read, and the partitions' Liberty views stand in for the rest.
PARTITION_RTL                 = rtl/fingerprint_bank.sv rtl/verify_store.sv rtl/regfile_128x64.sv \
                                $(wildcard rtl/bank_*.sv rtl/verify_*.sv)
export VERILOG_FILES          = rtl/ddf_pkg.sv \
                                $(filter-out rtl/ddf_pkg.sv $(PARTITION_RTL),$(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_BLACKBOXES       = fingerprint_bank verify_store

# Each FIFO entry is written on its own gated clock, which memory_map cannot
# turn into flops, so the arrays are kept as registers from the start.
export SYNTH_SLANG_ARGS       = --no-implicit-memories

# The core and east reset synchronizers sample the same pin on the same
# clock, and flat synthesis merges equal flops (a keep on their nets does not
# stop it), which left one synchronizer driving both blocks across the die.
# The east one keeps its own module.
export SYNTH_KEEP_MODULES     = sync_2ff$$distinct_filter.u_east_reset_sync

export SDC_FILE               = constraints/distinct_filter/flow.sdc
export TOP_SDC                = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 938

# ============================================================================
# Partitions
# ============================================================================
# Each partition's views are written from its final database, one corner a
# session. Its GDS stays with its results.
BANK_VIEWS                   ?= build/fingerprint_bank/views
STORE_VIEWS                  ?= build/verify_store/views
BANK_RESULTS                  = build/fingerprint_bank/results/asap7/fingerprint_bank/base
STORE_RESULTS                 = build/verify_store/results/asap7/verify_store/base

export ADDITIONAL_LEFS        = $(BANK_VIEWS)/fingerprint_bank.lef \
                                $(STORE_VIEWS)/verify_store.lef
export ADDITIONAL_LIBS        = $(BANK_VIEWS)/fingerprint_bank_slow.lib \
                                $(STORE_VIEWS)/verify_store_slow.lib
export ADDITIONAL_GDS         = $(BANK_RESULTS)/6_final.gds \
                                $(STORE_RESULTS)/6_final.gds
export GDS_ALLOW_EMPTY        = fake.*

# ============================================================================
# Synthesis
# ============================================================================
export CORNER                 = WC
export ASAP7_USE_VT           = LVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0

# ============================================================================
# Corners
# ============================================================================
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) \
                                $(BANK_VIEWS)/fingerprint_bank_slow.lib \
                                $(STORE_VIEWS)/verify_store_slow.lib
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) \
                                $(BANK_VIEWS)/fingerprint_bank_fast.lib \
                                $(STORE_VIEWS)/verify_store_fast.lib

export LAYER_PARASITICS_FILE  = flow/lib/parasitics.tcl

# ============================================================================
# Floorplan
# ============================================================================
# floorplan.tcl sets the die from the partition sizes ahead of the rows, and
# places the partitions and the ring bus reservation as the macro script.
# fences.tcl then closes the channels to global placement.
export PRE_FLOORPLAN_TCL      = $(LEVEL_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL    = $(LEVEL_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL   = $(LEVEL_DIR)/fences.tcl
export POST_FLOORPLAN_TCL     = flow/scripts/scan_replace.tcl
export IO_CONSTRAINTS         = $(LEVEL_DIR)/pins.tcl
export PDN_TCL                = $(LEVEL_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X      = 2
export MACRO_ROWS_HALO_Y      = 2
export MACRO_PLACE_HALO       = 2 2
export IO_PLACER_H            = M4
export IO_PLACER_V            = M5

# ============================================================================
# Placement
# ============================================================================
# Timing-driven placement builds buffer trees on the first positions, which
# place.tcl changes when it moves cells into their blocks, so repair builds
# them afterwards instead.
export PLACE_DENSITY          = 0.65
export GPL_TIMING_DRIVEN      = 0
export POST_GLOBAL_PLACE_TCL  = $(LEVEL_DIR)/place.tcl
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

# Repair, clock tree, report and detailed routing settings stand apart, so
# that a change there reruns the flow from the clock tree or the detailed
# route and not from synthesis.
include $(LEVEL_DIR)/layout.mk
include $(LEVEL_DIR)/route.mk
