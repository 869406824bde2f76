# ============================================================================
# handoff.mk : hand-off views for chip integration
# ============================================================================

HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_LOGS     = $(HANDOFF_DIR)/logs
HANDOFF_LEVELS  := fingerprint_bank verify_store distinct_filter
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift
comma           := ,
PYTHON_EXE      ?= python3

# ============================================================================
# Final databases
# ============================================================================
# The files that signoff/*.toml name, and each level's sign-off run folder,
# whose extraction serves where that run read the same database. Each can
# be pointed at another folder on the command line.
BANK_ODB      ?= $(call results,fingerprint_bank)/6_final.odb
BANK_GDS      ?= $(call results,fingerprint_bank)/6_final.gds
BANK_NETLIST  ?= $(call results,fingerprint_bank)/6_final.v
BANK_SIGNOFF  ?= $(BUILD)/signoff/fingerprint_bank

STORE_ODB     ?= $(call results,verify_store)/6_final.odb
STORE_GDS     ?= $(call results,verify_store)/6_final.gds
STORE_NETLIST ?= $(call results,verify_store)/6_final.v
STORE_SIGNOFF ?= $(BUILD)/signoff/verify_store

TOP_ODB       ?= $(call results,distinct_filter)/6_final.odb
TOP_GDS       ?= $(call results,distinct_filter)/6_final.gds
TOP_NETLIST   ?= $(call results,distinct_filter)/6_final.v
TOP_SIGNOFF   ?= $(BUILD)/signoff/distinct_filter

# The partitions' LEF and Liberty are the views that the top was built and
# signed off with (BANK_VIEWS and STORE_VIEWS, mk/flow.mk).
handoff_key   = $(if $(filter fingerprint_bank,$(1)),BANK,$(if $(filter verify_store,$(1)),STORE,TOP))
level_odb     = $($(call handoff_key,$(1))_ODB)
level_signoff = $($(call handoff_key,$(1))_SIGNOFF)
level_views   = $($(call handoff_key,$(1))_VIEWS)
level_short   = $(if $(filter fingerprint_bank,$(1)),bank,verify)

# ============================================================================
# Views
# ============================================================================
HANDOFF_VIEWS := gds/distinct_filter.gds \
  $(foreach level,$(HANDOFF_LEVELS),lef/$(level).lef) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),lib/$(level)_$(corner).lib)) \
  $(foreach level,$(HANDOFF_LEVELS),netlist/$(level).v) netlist/distinct_filter_flat.v \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),spef/$(level)_$(corner).spef)) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),sdc/$(level)_$(mode)_$(corner).sdc))) \
  doc/bus_plan.rst

# The top's Liberty and every level's constraints read the parasitics, so
# the parasitics come first.
HANDOFF_STEPS := handoff-gds handoff-lef handoff-netlist handoff-spef handoff-liberty handoff-sdc handoff-doc

.PHONY: handoff handoff-check $(HANDOFF_STEPS)

# Every step runs even when an earlier one fails, and the check then names
# each view that is missing or empty. The views of an earlier hand-off are
# removed first, so that none of them can stand in for a failed step.
handoff:
	@[ -n "$(strip $(HANDOFF_DIR))" ] || { echo "handoff: FAIL, HANDOFF_DIR is empty"; exit 1; }
	@rm -rf $(addprefix $(HANDOFF_DIR)/,gds lef lib netlist spef sdc doc logs MANIFEST)
	@status=0; \
	for step in $(HANDOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	exit $$status

# The corners of one session run side by side at one thread each. A comma
# in COMMAND is written $(comma).
#
# each_corner COMMAND
each_corner = ( pids=""; \
	for corner in $(HANDOFF_CORNERS); do ( $(1) ) & pids="$$pids $$!"; done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; exit $$failed )

# ============================================================================
# GDS
# ============================================================================
handoff-gds:
	@mkdir -p $(HANDOFF_DIR)/gds $(HANDOFF_LOGS)
	@set -o pipefail; \
	$(PYTHON_EXE) scripts/handoff/assemble_gds.py $(TOP_GDS) $(HANDOFF_DIR)/gds/distinct_filter.gds \
	  fingerprint_bank=$(BANK_GDS) verify_store=$(STORE_GDS) 2>&1 | tee $(HANDOFF_LOGS)/gds.log

# ============================================================================
# LEF
# ============================================================================
# The partitions' abstracts are copied, and the top's is written with the
# ring bus bundles of M7 left free (scripts/handoff/top_abstract.tcl).
handoff-lef:
	@mkdir -p $(HANDOFF_DIR)/lef $(HANDOFF_LOGS)
	@status=0; \
	$(foreach level,fingerprint_bank verify_store, \
	  scripts/handoff/copy_view.sh $(call level_views,$(level))/$(level).lef $(HANDOFF_DIR)/lef/$(level).lef \
	    "Copied by make handoff from $(call level_views,$(level))/$(level).lef," \
	    "written by flow/scripts/write_views.tcl (make $(call level_short,$(level))-views)." || status=1;) \
	raw=$(HANDOFF_LOGS)/distinct_filter.lef; \
	if DATABASE=$(TOP_ODB) OUTPUT=$$raw openroad -no_splash -exit -threads 1 scripts/handoff/top_abstract.tcl \
	    > $(HANDOFF_LOGS)/lef_distinct_filter.log 2>&1; then \
	  grep '^top_abstract:' $(HANDOFF_LOGS)/lef_distinct_filter.log; \
	  scripts/handoff/copy_view.sh $$raw $(HANDOFF_DIR)/lef/distinct_filter.lef \
	    "Generated by make handoff (scripts/handoff/top_abstract.tcl) from $(TOP_ODB)." || status=1; \
	  rm -f $$raw; \
	else \
	  echo "handoff: FAIL, no LEF of distinct_filter, see $(HANDOFF_LOGS)/lef_distinct_filter.log"; status=1; \
	fi; \
	exit $$status

# ============================================================================
# Netlists
# ============================================================================
handoff-netlist:
	@mkdir -p $(HANDOFF_DIR)/netlist $(HANDOFF_LOGS)
	@HANDOFF_LOGS=$(HANDOFF_LOGS) PLATFORM_DIR=$(PLATFORM_DIR_ASAP7) \
	  scripts/handoff/netlists.sh $(HANDOFF_DIR)/netlist $(TOP_NETLIST) $(BANK_NETLIST) $(STORE_NETLIST)

# ============================================================================
# Parasitics
# ============================================================================
# Sign-off's extraction where that run read the same database, else one of
# the hand-off's own (scripts/handoff/parasitics.sh).
handoff-spef:
	@mkdir -p $(HANDOFF_DIR)/spef $(HANDOFF_LOGS)
	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS), \
	  HANDOFF_LOGS=$(HANDOFF_LOGS) PLATFORM_DIR=$(PLATFORM_DIR_ASAP7) scripts/handoff/parasitics.sh \
	    $(level) $(call level_odb,$(level)) $(call level_signoff,$(level)) $(HANDOFF_DIR)/spef || status=1;) \
	exit $$status

# ============================================================================
# Liberty
# ============================================================================
# The partitions' views are copied. The top's are written one corner a
# session, because with several loaded the fast view gets the slow delays,
# each on the partitions' views and the top's parasitics of its corner.
handoff-liberty:
	@mkdir -p $(HANDOFF_DIR)/lib $(HANDOFF_LOGS)
	@status=0; \
	$(foreach level,fingerprint_bank verify_store,$(foreach corner,$(HANDOFF_CORNERS), \
	  scripts/handoff/copy_view.sh $(call level_views,$(level))/$(level)_$(corner).lib \
	    $(HANDOFF_DIR)/lib/$(level)_$(corner).lib \
	    "Copied by make handoff from $(call level_views,$(level))/$(level)_$(corner).lib," \
	    "written by flow/scripts/write_views.tcl (make $(call level_short,$(level))-views)." || status=1;)) \
	$(call each_corner, \
	  raw=$(HANDOFF_LOGS)/distinct_filter_$$corner.lib; \
	  log=$(HANDOFF_LOGS)/lib_distinct_filter_$$corner.log; \
	  if CORNER=$$corner DATABASE=$(TOP_ODB) SPEF=$(HANDOFF_DIR)/spef/distinct_filter_$$corner.spef OUTPUT=$$raw \
	      BANK_LIB=$(BANK_VIEWS)/fingerprint_bank_$$corner.lib STORE_LIB=$(STORE_VIEWS)/verify_store_$$corner.lib \
	      PLATFORM_DIR=$(PLATFORM_DIR_ASAP7) \
	      openroad -no_splash -exit -threads 1 scripts/handoff/top_liberty.tcl > $$log 2>&1; then \
	    grep '^top_liberty:' $$log | sed "s/^top_liberty:/top_liberty: $$corner$(comma)/"; \
	    scripts/handoff/copy_view.sh $$raw $(HANDOFF_DIR)/lib/distinct_filter_$$corner.lib \
	      "Generated by make handoff (scripts/handoff/top_liberty.tcl) from $(TOP_ODB)" \
	      "at the $$corner corner$(comma) with constraints/distinct_filter/flow.sdc less its driving cells." && \
	    rm -f $$raw; \
	  else \
	    echo "handoff: FAIL$(comma) no Liberty of distinct_filter at the $$corner corner$(comma) see $$log"; exit 1; \
	  fi) || status=1; \
	exit $$status

# ============================================================================
# Constraints
# ============================================================================
# One file for each level, mode and corner, with every port delay given from
# the ideal clock edge (scripts/handoff/constraints.tcl).
handoff-sdc:
	@mkdir -p $(HANDOFF_DIR)/sdc $(HANDOFF_LOGS)
	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
	  $(call each_corner, \
	    name=$(level)_$(mode)_$$corner; \
	    if LEVEL=$(level) MODE=$(mode) CORNER=$$corner DATABASE=$(call level_odb,$(level)) \
	        SPEF=$(HANDOFF_DIR)/spef/$(level)_$$corner.spef OUTPUT=$(HANDOFF_DIR)/sdc/$$name.sdc \
	        BANK_LIB=$(BANK_VIEWS)/fingerprint_bank_$$corner.lib STORE_LIB=$(STORE_VIEWS)/verify_store_$$corner.lib \
	        PLATFORM_DIR=$(PLATFORM_DIR_ASAP7) \
	        openroad -no_splash -exit -threads 1 scripts/handoff/constraints.tcl \
	        > $(HANDOFF_LOGS)/sdc_$$name.log 2>&1; then \
	      grep '^constraints: .* mean arrival' $(HANDOFF_LOGS)/sdc_$$name.log \
	        | sed "s/^constraints:/constraints: $(level) $(mode)$(comma)/"; \
	    else \
	      echo "handoff: FAIL$(comma) no SDC of $(level)$(comma) $(mode) mode$(comma) $$corner corner$(comma) see $(HANDOFF_LOGS)/sdc_$$name.log"; \
	      rm -f $(HANDOFF_DIR)/sdc/$$name.sdc.part $(HANDOFF_DIR)/sdc/$$name.sdc.raw; \
	      exit 1; \
	    fi) || status=1;)) \
	exit $$status

# ============================================================================
# Bus plan
# ============================================================================
handoff-doc:
	@scripts/handoff/copy_view.sh doc/bus_plan.rst $(HANDOFF_DIR)/doc/bus_plan.rst \
	  "Distinct Filter Bus Plan, copied by make handoff from the repository's doc folder."

# ============================================================================
# Check
# ============================================================================
# A missing or empty view fails the hand-off. MANIFEST lists every view with
# its size and sha256.
handoff-check:
	@status=0; \
	for view in $(HANDOFF_VIEWS); do \
	  if [ ! -s $(HANDOFF_DIR)/$$view ]; then \
	    echo "handoff: FAIL, view $$view is missing or empty"; \
	    status=1; \
	  fi; \
	done; \
	if [ $$status = 0 ]; then \
	  ( cd $(HANDOFF_DIR) && \
	    echo "# Generated by make handoff (mk/handoff.mk): view, bytes, sha256" && \
	    for view in $(HANDOFF_VIEWS); do \
	      printf '%-42s %11s  %s\n' $$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -d' ' -f1); \
	    done ) > $(HANDOFF_DIR)/MANIFEST; \
	  echo "handoff: PASS, $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR), listed in MANIFEST"; \
	fi; \
	exit $$status
