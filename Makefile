# Gilia-HJE build: the slice hje_slice, then the top hje_top

THREADS ?= 4

# layout threads
# The placer, the router and repair give another layout at another thread count, and
# the ECO's committed frozen list follows the layouts built at these counts, so
# every layout stage runs at them whatever THREADS says. THREADS sets the checks
# and the sign-off runs.
override SLICE_LAYOUT_THREADS := 10
override TOP_LAYOUT_THREADS := 12
override ECO_LAYOUT_THREADS := 3
override ECO_TOP_LAYOUT_THREADS := 4
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# Each stage runs through this script, which keeps a digest of the stage's inputs
# beside its output and skips the stage while that digest holds.
STAGE = $(PYTHON) flow/common/stage.py
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)
YOSYS_VERSION := $(shell yosys -V 2>/dev/null)
COMMON_TCL = flow/common/platform.tcl flow/common/report.tcl flow/common/checks.tcl

.PHONY: all ci help signoff views
all: slice-place

help:
	@echo "slice: slice-synth slice-floorplan (slice-die slice-macros slice-pins slice-pdn)"
	@echo "       slice-global-place slice-scan slice-place slice-cts slice-global-route"
	@echo "       slice-detail-route slice-final slice-gds slice-abstract slice-ci"
	@echo "top:   top-synth top-floorplan top-place top-cts top-global-route top-detail-route"
	@echo "       top-final top-gds top-outline-check"
	@echo "checks: scan-shift-check four-state-check flat-timing-check layout-checks (each with -faults)"
	@echo "report: clock-report LEVEL=hje_slice|hje_top STAGE_DB=cts|global_route|final [LEVEL_BUILD= REPORT_DIR=]"
	@echo "views signoff: hand-off views and sign-off; ci: what continuous integration runs; THREADS=$(THREADS)"

# Slice

SLICE_BUILD := build/hje_slice
SLICE_FUNC_SDC := constraints/hje_slice_func.sdc
SLICE_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/hje_slice.json'))['files']))")

# The platform overwrites DONT_USE_CELLS, so it goes on make's command line. Yosys
# maps flops to DFFHQx4 unless it is barred, and DFFHQx4 has no scan twin.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SLICE_ORFS := $(abspath $(SLICE_BUILD)/orfs)

# ORFS runs as a make of its own, not a sub-make, so that our command-line settings
# stay out of it and 'make -n' does not start it.
ORFS_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory

.PHONY: slice-synth slice-floorplan slice-die slice-macros slice-pins slice-pdn
.PHONY: slice-global-place slice-scan slice-place slice-cts slice-global-route slice-detail-route
.PHONY: slice-final slice-gds slice-abstract slice-ci

slice-synth:
	@$(STAGE) --name hje_slice/synth --log $(SLICE_BUILD)/synth.log --outputs $(SLICE_BUILD)/synth.v \
	  --inputs $(SLICE_RTL) $(SLICE_FUNC_SDC) flow/hje_slice/config.mk flow/common/synth.mk \
	    flow/common/synth_report.py \
	  --values "$(YOSYS_VERSION)" "$(OPENROAD_VERSION)" "threads=$(SLICE_LAYOUT_THREADS)" "$(SLICE_DONT_USE)" \
	  -- "rm -rf $(SLICE_ORFS) && \
	    $(ORFS_MAKE) -f $(FLOW_HOME)/Makefile \
	      DESIGN_CONFIG=$(abspath flow/hje_slice/config.mk) \
	      RESULTS_DIR=$(SLICE_ORFS)/results LOG_DIR=$(SLICE_ORFS)/logs \
	      REPORTS_DIR=$(SLICE_ORFS)/reports OBJECTS_DIR=$(SLICE_ORFS)/objects \
	      NUM_CORES=$(SLICE_LAYOUT_THREADS) DONT_USE_CELLS='$(SLICE_DONT_USE)' synth && \
	    cp $(SLICE_ORFS)/results/1_2_yosys.v $(SLICE_BUILD)/synth.v && \
	    $(PYTHON) flow/common/synth_report.py $(SLICE_ORFS)/reports/synth_stat.txt \
	      > $(SLICE_BUILD)/synth.rpt && cat $(SLICE_BUILD)/synth.rpt"

SLICE_OPENROAD = BUILD_DIR=$(SLICE_BUILD) FUNC_SDC=$(SLICE_FUNC_SDC) FLOW_HOME=$(FLOW_HOME) \
  QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(SLICE_LAYOUT_THREADS) -exit

# slice_stage, stage name and the inputs beyond its own script and the shared ones
define slice_stage
@$(STAGE) --name hje_slice/$(1) --log $(SLICE_BUILD)/$(1).log --outputs $(SLICE_BUILD)/$(1).odb \
  --inputs $(2) flow/hje_slice/$(1).tcl flow/hje_slice/settings.tcl $(COMMON_TCL) \
  --values "$(OPENROAD_VERSION)" "threads=$(SLICE_LAYOUT_THREADS)" \
  -- "$(SLICE_OPENROAD) flow/hje_slice/$(1).tcl"
endef

# slice-floorplan covers the die, the macros, the pins and the power grid.
slice-floorplan: slice-pdn

slice-die: slice-synth
	$(call slice_stage,floorplan,$(SLICE_BUILD)/synth.v $(SLICE_FUNC_SDC))

slice-macros: slice-die
	$(call slice_stage,macros,$(SLICE_BUILD)/floorplan.odb)

slice-pins: slice-macros
	$(call slice_stage,pins,$(SLICE_BUILD)/macros.odb)

slice-pdn: slice-pins
	$(call slice_stage,pdn,$(SLICE_BUILD)/pins.odb)

slice-global-place: slice-pdn
	$(call slice_stage,global_place,$(SLICE_BUILD)/pdn.odb $(SLICE_FUNC_SDC))

slice-scan: slice-global-place
	$(call slice_stage,scan,$(SLICE_BUILD)/global_place.odb $(SLICE_FUNC_SDC))

slice-place: slice-scan
	$(call slice_stage,place,$(SLICE_BUILD)/scan.odb $(SLICE_FUNC_SDC))

slice-cts: slice-place
	$(call slice_stage,cts,$(SLICE_BUILD)/place.odb $(SLICE_FUNC_SDC) flow/common/clock.tcl \
	  flow/common/clock_balance.tcl flow/common/chains.tcl flow/hje_slice/chains.tcl)

slice-global-route: slice-cts
	$(call slice_stage,global_route,$(SLICE_BUILD)/cts.odb $(SLICE_FUNC_SDC))

slice-detail-route: slice-global-route
	$(call slice_stage,detail_route,$(SLICE_BUILD)/global_route.odb flow/common/fill.tcl)

# Extraction, and where slack is missed, the router left violations or a pin is
# inside the slew headroom one ECO round in a session of its own, then extraction
# again, and a second round where the first left a pin inside the headroom.
# FINAL_ECO=0 skips the rounds, SLICE_FINAL_ECO and TOP_FINAL_ECO set it for one
# level.
FINAL_ECO ?= 1
SLICE_FINAL_ECO ?= $(FINAL_ECO)
TOP_FINAL_ECO ?= $(FINAL_ECO)
slice-final: slice-detail-route
	@$(STAGE) --name hje_slice/final --log $(SLICE_BUILD)/final.log --outputs $(SLICE_BUILD)/final.odb \
	  --inputs $(SLICE_BUILD)/detail_route.odb $(SLICE_FUNC_SDC) flow/hje_slice/final.tcl flow/hje_slice/eco.tcl \
	    flow/common/eco_attempts.sh \
	    flow/hje_slice/settings.tcl flow/common/extract.tcl flow/common/fill.tcl $(COMMON_TCL) \
	  --values "$(OPENROAD_VERSION)" "threads=$(SLICE_LAYOUT_THREADS)" "FINAL_ECO=$(SLICE_FINAL_ECO)" \
	  -- "FINAL_ECO=$(SLICE_FINAL_ECO) $(SLICE_OPENROAD) flow/hje_slice/final.tcl && \
	    if [ -f $(SLICE_BUILD)/final_eco_needed ]; then \
	      flow/common/eco_attempts.sh $(SLICE_BUILD) '$(SLICE_OPENROAD) flow/hje_slice/eco.tcl' && \
	      FINAL_PASS=eco $(SLICE_OPENROAD) flow/hje_slice/final.tcl; fi && \
	    if [ -f $(SLICE_BUILD)/final_eco_needed ]; then \
	      ECO_ROUND=2 flow/common/eco_attempts.sh $(SLICE_BUILD) '$(SLICE_OPENROAD) flow/hje_slice/eco.tcl' && \
	      FINAL_PASS=second $(SLICE_OPENROAD) flow/hje_slice/final.tcl; fi"

# The fakerams have LEF views only, so their cells stay empty in the stream.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLICE_MACRO_LEFS := $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_MERGE = klayout -zz -r flow/common/gds.py -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt

slice-gds: slice-final
	@$(STAGE) --name hje_slice/gds --log $(SLICE_BUILD)/gds.log --outputs $(SLICE_BUILD)/final.gds \
	  --inputs $(SLICE_BUILD)/final.def flow/common/gds.py \
	  --values "$$(klayout -v)" \
	  -- "$(GDS_MERGE) -rd def_file=$(SLICE_BUILD)/final.def -rd top=hje_slice \
	    -rd lefs='$(KIT_LEFS) $(SLICE_MACRO_LEFS)' -rd gds='$(KIT_GDS)' -rd allow_empty='fake.*' \
	    -rd out=$(SLICE_BUILD)/final.gds"

# One session for each corner, so no view takes another corner's figures. The views
# come from the routed slice, or with SLICE_VIEWS=placed from the placed one, which
# lets the top's synthesis and early checks run before the slice is routed. With
# SLICE_VIEWS=routed they come from the slice's global route, so that the top's tree
# can be built while the slice is in detailed routing.
SLICE_VIEWS ?= final
SLICE_CORNERS := slow fast typical
ifeq ($(SLICE_VIEWS),placed)
SLICE_ABSTRACT := $(SLICE_BUILD)/abstract_placed
SLICE_VIEW_SOURCE := place
else ifeq ($(SLICE_VIEWS),routed)
SLICE_ABSTRACT := $(SLICE_BUILD)/abstract_routed
SLICE_VIEW_SOURCE := global_route
else
SLICE_ABSTRACT := $(SLICE_BUILD)/abstract
SLICE_VIEW_SOURCE := final
endif
SLICE_VIEW_INPUTS := $(SLICE_BUILD)/$(SLICE_VIEW_SOURCE).odb $(if $(filter final,$(SLICE_VIEW_SOURCE)),$(SLICE_BUILD)/final.spef)

slice-abstract: slice-$(subst _,-,$(SLICE_VIEW_SOURCE))
	@$(STAGE) --name hje_slice/abstract --log $(SLICE_ABSTRACT)/abstract.log \
	  --outputs $(SLICE_ABSTRACT)/hje_slice.lef $(SLICE_CORNERS:%=$(SLICE_ABSTRACT)/hje_slice_%.lib) \
	    $(SLICE_ABSTRACT)/hje_slice_fast_early.lib \
	    $(if $(filter-out place,$(SLICE_VIEW_SOURCE)),$(SLICE_CORNERS:%=$(SLICE_ABSTRACT)/hje_slice_%.latency)) \
	  --inputs $(SLICE_VIEW_INPUTS) $(SLICE_FUNC_SDC) flow/hje_slice/abstract_lef.tcl \
	    flow/hje_slice/timing_model.tcl flow/hje_slice/settings.tcl $(COMMON_TCL) \
	  --values "$(OPENROAD_VERSION)" "threads=$(SLICE_LAYOUT_THREADS)" \
	  -- "mkdir -p $(SLICE_ABSTRACT) && ABSTRACT_SOURCE=$(SLICE_VIEW_SOURCE) ABSTRACT_DIR=$(SLICE_ABSTRACT) \
	    $(SLICE_OPENROAD) flow/hje_slice/abstract_lef.tcl \
	    $(foreach corner,$(SLICE_CORNERS),&& CORNER=$(corner) ABSTRACT_SOURCE=$(SLICE_VIEW_SOURCE) \
	      ABSTRACT_DIR=$(SLICE_ABSTRACT) $(SLICE_OPENROAD) flow/hje_slice/timing_model.tcl) \
	    && CORNER=fast TIMING_VIEW=early ABSTRACT_SOURCE=$(SLICE_VIEW_SOURCE) ABSTRACT_DIR=$(SLICE_ABSTRACT) \
	      $(SLICE_OPENROAD) flow/hje_slice/timing_model.tcl"

# Continuous integration runs the slice through global placement, whose stage
# stops on a constraint that matches nothing, an unconstrained endpoint, an illegal
# macro or an unconnected supply, and then judges its constraints and taps early.
slice-ci: slice-global-place
	signoff run signoff/hje_slice.toml --early $(SLICE_BUILD)/global_place.odb \
	  --out build/signoff/hje_slice.early -j $(THREADS)

# Top

SLICE_LEF := $(SLICE_ABSTRACT)/hje_slice.lef
SLICE_LIB := $(SLICE_ABSTRACT)/hje_slice_slow.lib
include flow/hje_top.mk

# The top reads the slice's abstract, which is made first whenever the top is built.
# TOP_ONLY=1 takes the views as they stand and leaves the slice's build alone.
ifneq ($(TOP_ONLY),1)
$(TOP_BUILD)/synth.odb: | slice-abstract
endif

# Continuous integration

# The benches with their mutants at both levels, the slice through global placement
# with its early sign-off, the placed slice against its floorplan and scan targets,
# and the top's synthesized netlist with its early sign-off.
ci:
	THREADS=$(THREADS) scripts/ci.sh

# Floorplan and scan targets of the placed slice

FPCHECK_BUILD := build/fpcheck
FLOORPLAN_CHECK = timeout 600 openroad -no_init -exit scripts/check_slice_floorplan.tcl

# Each fault is paired with the item that must catch it.
SLICE_FAULTS := notch_east:outline_notch die_widened:outline_aspect cells_added:utilization \
  halo_cell:macro_keepout eco_room_full:eco_room result_pin_east:pins_notch pin_layer:pin_layers \
  macro_rotated:macro_orientation macro_in_notch:macro_placement chain_broken:scan_chains \
  chain_unbalanced:scan_balance scan_enable_open:scan_enable strap_m7:power_straps routing_m7:routing_layers

.PHONY: slice-floorplan-check slice-floorplan-check-faults

# The check reads the placed database as it stands, so it never starts the flow.
slice-floorplan-check:
	SLICE_DB=$(SLICE_BUILD)/place.odb $(FLOORPLAN_CHECK)

slice-floorplan-check-faults:
	@mkdir -p $(FPCHECK_BUILD)
	@missed=0; \
	for pair in $(SLICE_FAULTS); do \
	  fault=$${pair%%:*}; item=$${pair#*:}; \
	  if ! SLICE_DB=$(SLICE_BUILD)/place.odb FAULT=$$fault FAULT_DB=$(FPCHECK_BUILD)/$$fault.odb \
	      timeout 600 openroad -no_init -exit scripts/perturb_slice_floorplan.tcl \
	      > $(FPCHECK_BUILD)/$$fault.perturb.log 2>&1; then \
	    echo "fault $$fault: not planted, see $(FPCHECK_BUILD)/$$fault.perturb.log"; missed=$$((missed + 1)); continue; \
	  fi; \
	  if SLICE_DB=$(FPCHECK_BUILD)/$$fault.odb $(FLOORPLAN_CHECK) > $(FPCHECK_BUILD)/$$fault.log 2>&1; then \
	    echo "fault $$fault: missed, the check passed"; missed=$$((missed + 1)); \
	  elif grep -q "^FAIL $$item " $(FPCHECK_BUILD)/$$fault.log; then \
	    echo "fault $$fault: caught by $$item"; grep "^FAIL $$item " $(FPCHECK_BUILD)/$$fault.log; \
	  else \
	    echo "fault $$fault: missed by $$item, see $(FPCHECK_BUILD)/$$fault.log"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "faults: $$missed of $(words $(SLICE_FAULTS)) missed"; \
	test $$missed -eq 0

# Clock report
#
# Arrivals, skew and hold cells of one level's stage database at the slow and fast
# corners, a session each. It reads the database as it stands, so it never starts
# the flow. A session that fails or writes no report fails the target.
LEVEL ?= hje_slice
STAGE_DB ?= final
LEVEL_BUILD ?= $(if $(filter hje_top,$(LEVEL)),$(TOP_BUILD),$(SLICE_BUILD))
REPORT_DIR ?= $(LEVEL_BUILD)
CLOCK_REPORT := $(REPORT_DIR)/clock_report_$(STAGE_DB)
CLOCK_REPORT_OPENROAD = LEVEL=$(LEVEL) STAGE_DB=$(STAGE_DB) BUILD_DIR=$(LEVEL_BUILD) \
  FUNC_SDC=$(if $(filter hje_top,$(LEVEL)),$(TOP_FUNC_SDC),$(SLICE_FUNC_SDC)) SLICE_LIB=$(SLICE_LIB) \
  FLOW_HOME=$(FLOW_HOME) timeout 1800 openroad -no_init -threads $(THREADS) -exit scripts/clock_report.tcl

.PHONY: clock-report
clock-report:
	@mkdir -p $(REPORT_DIR)
	@rm -f $(CLOCK_REPORT).txt $(CLOCK_REPORT)_slow.txt $(CLOCK_REPORT)_fast.txt
	@for corner in slow fast; do \
	  if ! CORNER=$$corner REPORT=$(CLOCK_REPORT)_$$corner.txt $(CLOCK_REPORT_OPENROAD) \
	      > $(CLOCK_REPORT)_$$corner.log 2>&1 || [ ! -s $(CLOCK_REPORT)_$$corner.txt ]; then \
	    tail -n 5 $(CLOCK_REPORT)_$$corner.log; \
	    echo "clock report: the $$corner session failed, see $(CLOCK_REPORT)_$$corner.log"; exit 1; \
	  fi; \
	done
	@cat $(CLOCK_REPORT)_slow.txt $(CLOCK_REPORT)_fast.txt > $(CLOCK_REPORT).txt
	@rm $(CLOCK_REPORT)_slow.txt $(CLOCK_REPORT)_fast.txt
	@cat $(CLOCK_REPORT).txt

# Layout targets that sign-off does not measure
include scripts/layout.mk

# The top's bump feed points in its sign-off configuration, against their generator
.PHONY: bump-sources-check bump-sources-check-faults
bump-sources-check:
	$(PYTHON) scripts/bump_sources.py --check signoff/hje_top.toml

bump-sources-check-faults:
	@mkdir -p build/bumpcheck
	@sed '0,/\["M9", 8.2, 7.0\]/s//["M9", 9.2, 7.0]/' signoff/hje_top.toml > build/bumpcheck/moved.toml
	@if cmp -s signoff/hje_top.toml build/bumpcheck/moved.toml; then echo "fault moved: not planted"; exit 1; fi
	@if $(PYTHON) scripts/bump_sources.py --check build/bumpcheck/moved.toml; then \
	  echo "fault moved: missed, the check passed"; exit 1; fi
	@echo "fault moved: caught"

# Sign-off
#
# Both levels to GDS before and after the ECO with their hand-off views, sign-off of
# all four configurations, then the project's own checks on both pairs. Each
# sign-off run writes its figures to runs/signoff.csv (--record), which is committed
# with the release run's record.
.PHONY: signoff drc-seeds views
VIEWS_DIR := build/views
VIEWS_RUN ?= make views
VIEWS = $(PYTHON) scripts/views.py --out $(VIEWS_DIR) --run "$(VIEWS_RUN)"

# Each level's GDS, abstract LEF, Liberty for each corner, netlist, SPEF and a
# standalone SDC for each mode and corner (scripts/views.mk), with a manifest. The
# kit's extraction rules have one corner, so one SPEF serves both timing corners.
views: slice-gds slice-abstract top-gds top-views
	$(MAKE) --no-print-directory views-sdc
	$(VIEWS) --level hje_slice gds=$(SLICE_BUILD)/final.gds lef=$(SLICE_ABSTRACT)/hje_slice.lef \
	  $(foreach corner,$(SLICE_CORNERS),lib_$(corner)=$(SLICE_ABSTRACT)/hje_slice_$(corner).lib) \
	  lib_fast_early=$(SLICE_ABSTRACT)/hje_slice_fast_early.lib \
	  netlist=$(SLICE_BUILD)/final.v netlist_pg=$(SLICE_BUILD)/final_power.v spef=$(SLICE_BUILD)/final.spef \
	  $(call view_sdc_views,hje_slice)
	$(VIEWS) --level hje_top gds=$(TOP_BUILD)/final.gds lef=$(TOP_VIEW_DIR)/hje_top.lef \
	  $(foreach corner,$(TOP_CORNERS),lib_$(corner)=$(TOP_VIEW_DIR)/hje_top_$(corner).lib) \
	  netlist=$(TOP_BUILD)/final.v netlist_pg=$(TOP_BUILD)/final_power.v spef=$(TOP_BUILD)/final.spef \
	  $(call view_sdc_views,hje_top)

# The sequence builds the views itself, so that the slice's sign-off can run while
# the top is built.
signoff:
	THREADS=$(THREADS) scripts/signoff.sh

# Two further DRC draws on each layout after the ECO, once make signoff has run
drc-seeds:
	THREADS=$(THREADS) scripts/drc_seeds.sh

# Scan shift and four-state reset simulations of the final netlists
include scripts/simchecks.mk

# Flat timing across both levels
include scripts/flat.mk

# ECO of the CRC-32 bucket index, on the routed databases
include flow/eco.mk
include flow/hje_top_eco.mk

# Hand-off SDCs that stand alone, and their check
include scripts/views.mk
