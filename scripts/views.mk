# Hand-off SDCs with their port budgets as numbers, and their check in a bare sta.
# Included by the root Makefile.

VIEW_SDC_DIR ?= build/view_sdc
VIEW_SDC_MODES := func shift
VIEW_SDC_THREADS ?= $(THREADS)
VIEW_SDC_TIMEOUT ?= 3600
VIEW_SDC_COMMIT = $(shell git describe --always --dirty --abbrev=12)
VIEW_SDC_OPENROAD = FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen timeout $(VIEW_SDC_TIMEOUT) \
  openroad -no_init -threads 1 -exit

# each level's build, corners and, for a top, its slice's views
view_sdc_build_hje_slice = $(SLICE_BUILD)
view_sdc_build_hje_top = $(TOP_BUILD)
view_sdc_build_hje_slice_eco = $(ECO_BUILD)
view_sdc_build_hje_top_eco = $(ECO_TOP_BUILD)
view_sdc_corners_hje_slice = $(SLICE_CORNERS)
view_sdc_corners_hje_top = $(TOP_CORNERS)
view_sdc_corners_hje_slice_eco = $(SLICE_CORNERS)
view_sdc_corners_hje_top_eco = $(TOP_CORNERS)
view_sdc_slice_views_hje_top = $(SLICE_ABSTRACT)
view_sdc_slice_views_hje_top_eco = $(ECO_SLICE_ABSTRACT)
view_sdc_slice_level_hje_top = hje_slice
view_sdc_slice_level_hje_top_eco = hje_slice_eco
view_sdc_design = $(patsubst %_eco,%,$(1))

# runs (PREFIX.level.mode.corner) of the levels given
view_sdc_runs = $(foreach level,$(2),$(foreach mode,$(VIEW_SDC_MODES),$(foreach corner,$(view_sdc_corners_$(level)),$(1).$(level).$(mode).$(corner))))

# the KIND=PATH arguments of scripts/views.py for one level's view SDCs
view_sdc_views = --generated 'sdc_*=scripts/view_sdc.tcl' \
  $(foreach mode,$(VIEW_SDC_MODES),$(foreach corner,$(view_sdc_corners_$(1)),sdc_$(mode)_$(corner)=$(VIEW_SDC_DIR)/$(1)/$(1)_$(mode)_$(corner).sdc))

# level, mode and corner of a run, from its name
view_sdc_level = $(word 2,$(subst ., ,$@))
view_sdc_mode = $(word 3,$(subst ., ,$@))
view_sdc_corner = $(word 4,$(subst ., ,$@))

.PHONY: views-sdc views-sdc-eco views-sdc-check views-sdc-check-faults

# Generation
#
# The flow's SDCs count their port budgets from a register clock pin that
# at_mean_arrival picks in the loaded database, so they cannot be read where that
# command is not installed. scripts/view_sdc.tcl writes each level's SDC for every
# mode and corner with the budgets as numbers, a session for each, and make views
# and make views-eco hand these off instead. Each run reads the database as it
# stands, so these targets never start the flow. They run every time, since each
# file names the run and commit that wrote it.
views-sdc:
	@$(MAKE) --no-print-directory -j$(VIEW_SDC_THREADS) $(call view_sdc_runs,view-sdc,hje_slice hje_top)

views-sdc-eco:
	@$(MAKE) --no-print-directory -j$(VIEW_SDC_THREADS) $(call view_sdc_runs,view-sdc,hje_slice_eco hje_top_eco)

view-sdc.%:
	@mkdir -p $(VIEW_SDC_DIR)/$(view_sdc_level)
	@out=$(VIEW_SDC_DIR)/$(view_sdc_level)/$(view_sdc_level)_$(view_sdc_mode)_$(view_sdc_corner); rm -f $$out.sdc; \
	if ! LEVEL=$(view_sdc_level) MODE=$(view_sdc_mode) CORNER=$(view_sdc_corner) LEVEL_BUILD=$(view_sdc_build_$(view_sdc_level)) \
	    FLOW_SDC=constraints/$(call view_sdc_design,$(view_sdc_level))_$(view_sdc_mode).sdc \
	    SLICE_VIEWS=$(view_sdc_slice_views_$(view_sdc_level)) VIEW_SDC=$$out.sdc VIEWS_RUN="$(VIEWS_RUN)" \
	    COMMIT=$(VIEW_SDC_COMMIT) $(VIEW_SDC_OPENROAD) scripts/view_sdc.tcl > $$out.log 2>&1 \
	    || [ ! -s $$out.sdc ]; then \
	  tail -n 5 $$out.log; echo "view sdc: $$out.sdc failed, see $$out.log"; rm -f $$out.sdc; exit 1; \
	fi; \
	echo "view sdc: $$out.sdc"

# Check
#
# For every level, mode and corner, a bare sta reads the view folder's netlist,
# SPEF and SDC with the Liberty views, and openroad reads the final database with
# the flow's own SDC. Every port's worst setup and hold slack must agree within
# 1 ps. A session that fails, a missing file or a port found on one side only
# fails the run. VIEW_SDC_LEVELS picks the levels.
VIEW_SDC_LEVELS ?= hje_slice hje_top hje_slice_eco hje_top_eco
VIEW_SDC_CHECK_DIR ?= build/view_sdc_check

# view_sdc_check, level, mode, corner, the view SDC and the prefix of the run's files
define view_sdc_check
mkdir -p $(dir $(5)) && rm -f $(5).*; \
if ! LEVEL=$(1) MODE=$(2) CORNER=$(3) LEVEL_BUILD=$(view_sdc_build_$(1)) \
    FLOW_SDC=constraints/$(call view_sdc_design,$(1))_$(2).sdc SLICE_VIEWS=$(view_sdc_slice_views_$(1)) \
    PORT_SLACKS=$(5).flow.txt $(VIEW_SDC_OPENROAD) scripts/view_sdc.tcl > $(5).flow.log 2>&1; then \
  { echo "$(1) $(2) $(3): the flow's session failed, see $(5).flow.log"; tail -n 2 $(5).flow.log; \
    echo "FAIL $(1) $(2) $(3)"; } > $(5).summary; cat $(5).summary; exit 1; \
fi; \
if ! VIEW_DIR=$(VIEWS_DIR)/$(1) VIEW_SDC=$(4) CORNER=$(3) SLICE_VIEW_DIR=$(VIEWS_DIR)/$(view_sdc_slice_level_$(1)) \
    PORT_SLACKS=$(5).view.txt FLOW_HOME=$(FLOW_HOME) timeout $(VIEW_SDC_TIMEOUT) \
    sta -no_splash -exit scripts/view_sdc_bare.tcl > $(5).view.log 2>&1; then \
  { echo "$(1) $(2) $(3): the bare sta session failed, see $(5).view.log"; tail -n 2 $(5).view.log; \
    echo "FAIL $(1) $(2) $(3)"; } > $(5).summary; cat $(5).summary; exit 1; \
fi; \
$(PYTHON) scripts/view_sdc_compare.py --label "$(1) $(2) $(3)" --flow $(5).flow.txt --view $(5).view.txt \
  > $(5).summary; status=$$?; cat $(5).summary; exit $$status
endef

VIEW_SDC_CHECK_RUNS = $(call view_sdc_runs,view-sdc-check,$(VIEW_SDC_LEVELS))

views-sdc-check:
	@rm -rf $(VIEW_SDC_CHECK_DIR) && mkdir -p $(VIEW_SDC_CHECK_DIR)
	@$(MAKE) --no-print-directory -k -j$(VIEW_SDC_THREADS) $(VIEW_SDC_CHECK_RUNS) > $(VIEW_SDC_CHECK_DIR)/runs.log 2>&1; \
	echo "view SDC check: port slacks of each view SDC in a bare sta against the flow's SDC in openroad"; \
	passed=0; \
	for run in $(VIEW_SDC_CHECK_RUNS); do \
	  summary=$(VIEW_SDC_CHECK_DIR)/$${run#view-sdc-check.}.summary; \
	  if [ -s $$summary ]; then cat $$summary; else echo "FAIL $$run: no summary, see $(VIEW_SDC_CHECK_DIR)/runs.log"; fi; \
	  if tail -n 1 $$summary 2>/dev/null | grep -q '^PASS '; then passed=$$((passed + 1)); fi; \
	done; \
	echo "view SDC check: $$passed of $(words $(VIEW_SDC_CHECK_RUNS)) runs passed"; \
	test $$passed -eq $(words $(VIEW_SDC_CHECK_RUNS))

view-sdc-check.%:
	@$(call view_sdc_check,$(view_sdc_level),$(view_sdc_mode),$(view_sdc_corner),$(VIEWS_DIR)/$(view_sdc_level)/$(view_sdc_level)_$(view_sdc_mode)_$(view_sdc_corner).sdc,$(VIEW_SDC_CHECK_DIR)/$(view_sdc_level).$(view_sdc_mode).$(view_sdc_corner))

# The fault drops the input delays of one port group from the shipped SDC of one
# level at SS in functional mode, so that those ports lose their constraints.
VIEW_SDC_FAULT_LEVEL ?= hje_slice
view_sdc_fault_port_hje_slice = cmd_valid
view_sdc_fault_port_hje_top = s_axis_build_tvalid
VIEW_SDC_FAULT_PORT = $(view_sdc_fault_port_$(call view_sdc_design,$(VIEW_SDC_FAULT_LEVEL)))
VIEW_SDC_FAULT_DIR = $(VIEW_SDC_CHECK_DIR)/faults
VIEW_SDC_FAULT_SDC = $(VIEW_SDC_FAULT_DIR)/$(VIEW_SDC_FAULT_LEVEL)_func_slow.sdc

views-sdc-check-faults:
	@rm -rf $(VIEW_SDC_FAULT_DIR) && mkdir -p $(VIEW_SDC_FAULT_DIR)
	@shipped=$(VIEWS_DIR)/$(VIEW_SDC_FAULT_LEVEL)/$(VIEW_SDC_FAULT_LEVEL)_func_slow.sdc; \
	test -s $$shipped || { echo "fault input_delay: $$shipped is missing"; exit 1; }; \
	grep -v -E '^set_input_delay .*[{ ]$(VIEW_SDC_FAULT_PORT)[ }]' $$shipped > $(VIEW_SDC_FAULT_SDC); \
	dropped=$$(( $$(wc -l < $$shipped) - $$(wc -l < $(VIEW_SDC_FAULT_SDC)) )); \
	if [ $$dropped -eq 0 ]; then echo "fault input_delay: not planted, no input delay of $(VIEW_SDC_FAULT_PORT)"; exit 1; fi; \
	echo "fault input_delay: $$dropped set_input_delay lines of the $(VIEW_SDC_FAULT_PORT) group dropped"
	@if ( $(call view_sdc_check,$(VIEW_SDC_FAULT_LEVEL),func,slow,$(VIEW_SDC_FAULT_SDC),$(VIEW_SDC_FAULT_DIR)/run) ) \
	    > $(VIEW_SDC_FAULT_DIR)/check.log 2>&1; then \
	  echo "fault input_delay: missed, the check passed"; cat $(VIEW_SDC_FAULT_DIR)/check.log; exit 1; \
	elif grep -q "unconstrained in the view" $(VIEW_SDC_FAULT_DIR)/check.log; then \
	  echo "fault input_delay: caught"; head -n 3 $(VIEW_SDC_FAULT_DIR)/check.log; tail -n 1 $(VIEW_SDC_FAULT_DIR)/check.log; \
	else \
	  echo "fault input_delay: the check failed for another reason, see $(VIEW_SDC_FAULT_DIR)/check.log"; exit 1; \
	fi
