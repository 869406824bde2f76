# ============================================================================
# flow.mk : partition layout stages through the flow
# ============================================================================

FLOW_HOME   ?= /opt/orfs/flow
BUILD       ?= build
FLOW_CORES  ?= 4
# Detailed routing, the longest step, takes a fixed count of its own, in
# the route and ECO stages.
ROUTE_CORES ?= 8
PLATFORM_DIR_ASAP7 := $(FLOW_HOME)/platforms/asap7

# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 has no scan twin, and the SDFH flops must stay free to size.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# orfs LEVEL TARGETS [VARIABLES]
orfs = TMPDIR=/tmp TERM=xterm $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(3) $(2)

results = $(BUILD)/$(1)/results/asap7/$(1)/base

# ============================================================================
# Hand-off views for the top
# ============================================================================
# Written by LEVEL-views from the final database, one corner a session:
#   build/fingerprint_bank/views/fingerprint_bank.lef
#   build/fingerprint_bank/views/fingerprint_bank_{slow,fast,typ}.lib
#   build/verify_store/views/verify_store.lef
#   build/verify_store/views/verify_store_{slow,fast,typ}.lib
views = $(BUILD)/$(1)/views
BANK_VIEWS  := $(call views,fingerprint_bank)
STORE_VIEWS := $(call views,verify_store)

# ============================================================================
# Stage runner
# ============================================================================
# A stage runs again when the hash of its inputs differs from the one kept
# beside its results. The previous stage's hash is one of the inputs, so a
# changed stage reruns everything after it. Synthesis also keeps the hash
# of what it wrote (STAGE.out, see synth_output), and the floorplan counts
# from that: an RTL edit that leaves the netlist as it was, such as a
# simulation-only assertion, then reruns synthesis alone.
#
# run_stage LEVEL STAGE PREVIOUS INPUTS COMMAND
define run_stage
@set -o pipefail; \
	mkdir -p $(BUILD)/$(1); \
	stamp=$(BUILD)/$(1)/$(2).hash; \
	previous=$(BUILD)/$(1)/$(3).out; [ -f $$previous ] || previous=$(BUILD)/$(1)/$(3).hash; \
	hash=$$( { cat $$previous 2>/dev/null; sha256sum $(sort $(4)); } | sha256sum | cut -d' ' -f1); \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
	  echo "$(1) $(2): inputs unchanged"; \
	else \
	  rm -f $$stamp $(BUILD)/$(1)/$(2).out; \
	  start=$$(date +%s); \
	  ( $(5) ) || exit 1; \
	  echo "$(1) $(2): $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/$(1)/stage_times.txt; \
	  echo $$hash > $$stamp; \
	fi
endef

# The hash of a synthesized netlist and its constraints, without Yosys's
# attributes, which carry source line numbers.
#
# synth_output LEVEL
synth_output = { grep -v '^ *(\*' $(call results,$(1))/1_2_yosys.v; cat $(call results,$(1))/1_synth.sdc; } \
	| sha256sum | cut -d' ' -f1 > $(BUILD)/$(1)/synth.out

# Timing, clock and area of one stage at the slow, fast and typical corners,
# each in a session of its own, side by side.
#
# stage_report LEVEL DATABASE PARASITICS STAGE
stage_report = ( for corner in slow fast typ; do \
	  LEVEL=$(1) CORNER=$$corner DATABASE=$(2) PARASITICS=$(3) PLATFORM_DIR=$(PLATFORM_DIR_ASAP7) \
	    openroad -no_splash -exit -threads 1 flow/scripts/stage_report.tcl \
	    > $(BUILD)/$(1)/$(4)_$$corner.txt 2>&1 & \
	done; wait; \
	grep -h "^summary" $(BUILD)/$(1)/$(4)_slow.txt $(BUILD)/$(1)/$(4)_fast.txt $(BUILD)/$(1)/$(4)_typ.txt )

# ============================================================================
# Stage inputs
# ============================================================================
# The flow copies the SDC at synthesis, so constraints count there.
# A partition's RTL is the file list of its design description. The
# description itself is left out, because its bench settings do not reach
# synthesis and a change there would rebuild the layout for nothing.
level_rtl        = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
synth_inputs     = $(call level_rtl,$(1)) flow/$(1)/config.mk flow/lib/partition.mk \
                   $(wildcard constraints/$(1)/*.sdc constraints/common/*.tcl)
floorplan_inputs = $(if $(filter verify_store,$(1)),$(call results,fingerprint_bank)/core_area.txt) \
                   flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl \
                   flow/lib/pins.tcl flow/lib/grid.tcl flow/lib/parasitics.tcl \
                   flow/scripts/core_size.tcl flow/scripts/scan_replace.tcl
place_inputs     = flow/scripts/scan_stitch.tcl flow/scripts/place_report.tcl
cts_inputs       = flow/$(1)/clock.tcl flow/lib/clock.tcl flow/lib/post_cts.tcl flow/lib/scan_order.tcl \
                   flow/lib/layout.mk
grt_inputs       = flow/$(1)/config.mk
route_inputs     = flow/$(1)/config.mk flow/lib/route.mk
eco_inputs       = flow/$(1)/eco.tcl flow/lib/eco.tcl flow/lib/cut_resistance.tcl
finish_inputs    = flow/scripts/layout_image.py flow/lib/cut_resistance.tcl flow/lib/net_names.tcl \
                   flow/lib/final_report.tcl
views_inputs     = flow/scripts/write_views.tcl constraints/common/partition.tcl \
                   constraints/$(1)/func.sdc constraints/$(1)/flow.sdc

# ============================================================================
# Stages of one level
# ============================================================================
# level_stages SHORT LEVEL
define level_stages
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-place-check $(1)-cts $(1)-grt $(1)-route \
        $(1)-eco $(1)-finish $(1)-views $(1)-clean

$(1)-synth:
	$$(call run_stage,$(2),synth,none,$$(call synth_inputs,$(2)), \
	  $$(call orfs,$(2),do-yosys-canonicalize do-yosys do-1_synth) && $$(call synth_output,$(2)))

$(1)-floorplan: $(1)-synth
	$$(call run_stage,$(2),floorplan,synth,$$(call floorplan_inputs,$(2)), \
	  LEVEL_DIR=flow/$(2) RESULTS_DIR=$$(call results,$(2)) \
	    openroad -no_splash -exit flow/scripts/core_size.tcl && \
	  $$(call orfs,$(2),do-floorplan, \
	    DIE_AREA="$$$$(sed -n 1p $$(call results,$(2))/core_area.txt)" \
	    CORE_AREA="$$$$(sed -n 2p $$(call results,$(2))/core_area.txt)"))

$(1)-place: $(1)-floorplan
	$$(call run_stage,$(2),place,floorplan,$$(call place_inputs,$(2)), \
	  $$(call orfs,$(2),do-place) && \
	  LEVEL=$(2) RESULTS_DIR=$$(call results,$(2)) PLATFORM_DIR=$(PLATFORM_DIR_ASAP7) \
	    openroad -no_splash -exit -threads $(FLOW_CORES) flow/scripts/place_report.tcl \
	    | tee $(BUILD)/$(2)/place_report.txt && \
	  $$(call stage_report,$(2),$$(call results,$(2))/3_place.odb,placement,place))

# Checked on every run, after the placement it reads.
$(1)-place-check: $(1)-place
	@set -o pipefail; for mode in func shift; do \
	  MODE=$$$$mode LEVEL=$(2) DATABASE=$$(call results,$(2))/3_place.odb PLATFORM_DIR=$(PLATFORM_DIR_ASAP7) \
	    openroad -no_splash -exit -threads 1 flow/scripts/place_check.tcl 2>&1 \
	    | grep -v "STA-1212\|STA-1140" || exit 1; \
	done

$(1)-cts: $(1)-place
	$$(call run_stage,$(2),cts,place,$$(call cts_inputs,$(2)), \
	  $$(call orfs,$(2),do-cts) && \
	  $$(call stage_report,$(2),$$(call results,$(2))/4_cts.odb,placement,cts))

# Global routing is judged before detailed routing is started: overflow in
# the congestion report and timing at each corner.
$(1)-grt: $(1)-cts
	$$(call run_stage,$(2),grt,cts,$$(call grt_inputs,$(2)), \
	  $$(call orfs,$(2),do-grt) && \
	  $$(call stage_report,$(2),$$(call results,$(2))/5_1_grt.odb,global_route,grt))

$(1)-route: $(1)-grt
	$$(call run_stage,$(2),route,grt,$$(call route_inputs,$(2)), \
	  $$(call orfs,$(2),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,NUM_CORES=$(ROUTE_CORES)) && \
	  $$(call stage_report,$(2),$$(call results,$(2))/5_3_fillcell.odb,extracted,route))

# The ECO works on the routed database (5_3_fillcell.odb) and writes the
# one that the finish stage reads (5_route.odb). Where hold is met and
# routing left no marker it copies the database unchanged.
$(1)-eco: $(1)-route
	$$(call run_stage,$(2),eco,route,$$(call eco_inputs,$(2)), \
	  $$(call orfs,$(2),run,RUN_SCRIPT=$(CURDIR)/flow/$(2)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco NUM_CORES=$(ROUTE_CORES)) && \
	  $$(call stage_report,$(2),$$(call results,$(2))/5_route.odb,extracted,eco))

$(1)-finish: $(1)-eco
	$$(call run_stage,$(2),finish,eco,$$(call finish_inputs,$(2)), \
	  $$(call orfs,$(2),do-finish do-gds) && \
	  klayout -zz -r flow/scripts/layout_image.py -rd def=$$(call results,$(2))/6_final.def \
	    -rd lefs="$(PLATFORM_DIR_ASAP7)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR_ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR_ASAP7)/lef/fakeregfile_128x64.lef" \
	    -rd out=$(BUILD)/$(2)/final.png)

# Each timing view is written in a session with one corner loaded, because
# with several loaded the fast view gets the slow clock-to-output.
$(1)-views: $(1)-finish
	$$(call run_stage,$(2),views,finish,$$(call views_inputs,$(2)), \
	  mkdir -p $$(call views,$(2)) && \
	  for corner in slow fast typ; do \
	    LEVEL=$(2) CORNER=$$$$corner DATABASE=$$(call results,$(2))/6_final.odb \
	      SPEF=$$(call results,$(2))/6_final.spef VIEWS=$$(call views,$(2)) \
	      PLATFORM_DIR=$(PLATFORM_DIR_ASAP7) \
	      openroad -no_splash -exit -threads 1 flow/scripts/write_views.tcl \
	      > $(BUILD)/$(2)/views_$$$$corner.log 2>&1 || exit 1; \
	  done && ls -l $$(call views,$(2)))

$(1)-clean:
	rm -rf $(BUILD)/$(2)
endef

$(eval $(call level_stages,bank,fingerprint_bank))
$(eval $(call level_stages,verify,verify_store))

# The store stands at the height of two bank dies.
verify-floorplan: bank-floorplan
