# Top level hje_top: ORFS synthesis, then our own floorplan and placement stages.
# Included by the root Makefile, which gives STAGE, ORFS_MAKE, COMMON_TCL, the tool
# versions and the slice's abstract (SLICE_LEF, SLICE_LIB).

TOP_BUILD := build/hje_top
TOP_FUNC_SDC ?= constraints/hje_top_func.sdc
TOP_ORFS := $(abspath $(TOP_BUILD)/orfs)
TOP_RTL := $(sort $(wildcard $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/hje_top.json'))['files']))")))

# The platform overwrites DONT_USE_CELLS, so it goes on make's command line. Yosys
# maps flops to DFFHQx4 unless it is barred, and DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_TCL := flow/hje_top/setup.tcl flow/hje_top/geometry.tcl flow/hje_top/report.tcl $(COMMON_TCL)
TOP_OPENROAD = TOP_BUILD=$(TOP_BUILD) TOP_FUNC_SDC=$(TOP_FUNC_SDC) SLICE_LEF=$(SLICE_LEF) \
  SLICE_LIB=$(SLICE_LIB) FLOW_HOME=$(FLOW_HOME) openroad -no_init -threads $(TOP_LAYOUT_THREADS) -exit

.PHONY: top-synth top-floorplan top-place top-outline-check top-always

top-synth: $(TOP_BUILD)/synth.odb

# The stage script decides whether synthesis runs, so make always asks it.
$(TOP_BUILD)/synth.odb: top-always
	@$(STAGE) --name hje_top/synth --log $(TOP_BUILD)/synth.log \
	  --outputs $(TOP_BUILD)/synth.odb $(TOP_BUILD)/synth.v \
	  --inputs $(TOP_RTL) $(TOP_FUNC_SDC) $(SLICE_LEF) $(SLICE_LIB) designs/hje_top.json \
	    flow/hje_top/config.mk flow/common/synth.mk flow/common/synth_report.py \
	  --values "$(YOSYS_VERSION)" "$(OPENROAD_VERSION)" "threads=$(TOP_LAYOUT_THREADS)" "$(TOP_DONT_USE)" \
	  -- "rm -rf $(TOP_ORFS) && \
	    $(ORFS_MAKE) -f $(FLOW_HOME)/Makefile \
	      DESIGN_CONFIG=$(abspath flow/hje_top/config.mk) \
	      RESULTS_DIR=$(TOP_ORFS)/results LOG_DIR=$(TOP_ORFS)/logs \
	      REPORTS_DIR=$(TOP_ORFS)/reports OBJECTS_DIR=$(TOP_ORFS)/objects \
	      SDC_FILE=$(abspath $(TOP_FUNC_SDC)) \
	      SLICE_LEF=$(abspath $(SLICE_LEF)) SLICE_LIB=$(abspath $(SLICE_LIB)) \
	      NUM_CORES=$(TOP_LAYOUT_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)' synth && \
	    cp $(TOP_ORFS)/results/1_2_yosys.v $(TOP_BUILD)/synth.v && \
	    cp $(TOP_ORFS)/results/1_synth.odb $(TOP_BUILD)/synth.odb && \
	    $(PYTHON) flow/common/synth_report.py $(TOP_ORFS)/reports/synth_stat.txt \
	      > $(TOP_BUILD)/synth.rpt && cat $(TOP_BUILD)/synth.rpt"

top-floorplan: top-synth
	@$(STAGE) --name hje_top/floorplan --log $(TOP_BUILD)/floorplan.log --outputs $(TOP_BUILD)/floorplan.odb \
	  --inputs $(TOP_BUILD)/synth.odb $(TOP_FUNC_SDC) $(SLICE_LEF) $(SLICE_LIB) \
	    flow/hje_top/floorplan.tcl flow/hje_top/pdn.tcl $(TOP_TCL) \
	  --values "$(OPENROAD_VERSION)" "threads=$(TOP_LAYOUT_THREADS)" \
	  -- "$(TOP_OPENROAD) flow/hje_top/floorplan.tcl"

# The picture is drawn from the placed DEF, which the stage writes beside its database.
top-place: top-floorplan
	@$(STAGE) --name hje_top/place --log $(TOP_BUILD)/place.log \
	  --outputs $(TOP_BUILD)/place.odb $(TOP_BUILD)/place.rpt $(TOP_BUILD)/place.png \
	  --inputs $(TOP_BUILD)/floorplan.odb $(TOP_FUNC_SDC) $(SLICE_LEF) $(SLICE_LIB) \
	    flow/hje_top/place.tcl flow/hje_top/scan.tcl flow/common/picture.py $(TOP_TCL) \
	  --values "$(OPENROAD_VERSION)" "threads=$(TOP_LAYOUT_THREADS)" \
	  -- "$(TOP_OPENROAD) flow/hje_top/place.tcl && \
	    klayout -zz -r flow/common/picture.py -rd layout=$(TOP_BUILD)/place.def \
	      -rd lefs='$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(SLICE_LEF)' -rd out=$(TOP_BUILD)/place.png"

# Any database of the top, by default the placed one
OUTLINE_DB ?= $(TOP_BUILD)/place.odb
top-outline-check:
	OUTLINE_DB=$(OUTLINE_DB) $(TOP_OPENROAD) flow/hje_top/check_outline.tcl

# The outline check must fail on a cell moved onto another, on one moved onto a
# result FIFO macro and on a FIFO macro moved half onto another, all of which lie
# outside the slice bodies. No row runs under a FIFO, so check_placement finds the
# second as a cell outside the rows.
OUTLINE_FAULTS := build/outline_faults
.PHONY: top-outline-check-faults
top-outline-check-faults:
	@mkdir -p $(OUTLINE_FAULTS)
	@for fault in cell:DPL-0005 fifo:DPL-0004 macro:macro.overlap; do \
	  message=$${fault#*:}; fault=$${fault%%:*}; \
	  OUTLINE_DB=$(OUTLINE_DB) PLANT=$$fault PLANT_DB=$(OUTLINE_FAULTS)/$$fault.odb \
	    $(TOP_OPENROAD) flow/hje_top/plant_overlap.tcl > $(OUTLINE_FAULTS)/$$fault.plant.log 2>&1 \
	    || { echo "outline fault $$fault: could not plant, see $(OUTLINE_FAULTS)/$$fault.plant.log"; exit 1; }; \
	  if $(MAKE) --no-print-directory top-outline-check OUTLINE_DB=$(OUTLINE_FAULTS)/$$fault.odb \
	      > $(OUTLINE_FAULTS)/$$fault.log 2>&1; then \
	    echo "outline fault $$fault: missed"; exit 1; \
	  fi; \
	  grep -q "$$message" $(OUTLINE_FAULTS)/$$fault.log \
	    || { echo "outline fault $$fault: the check failed without its $$message violation"; exit 1; }; \
	  echo "outline fault $$fault: caught"; \
	done

# Clock trees, routing and the hand-off views

TOP_ROUTE_TCL := flow/hje_top/corners.tcl flow/hje_top/geometry.tcl flow/hje_top/margins.tcl $(COMMON_TCL)
TOP_VIEWS := $(SLICE_LEF) $(SLICE_LIB) $(dir $(SLICE_LIB))hje_slice_fast.lib \
  $(dir $(SLICE_LIB))hje_slice_fast_early.lib

# top_stage, stage name and the inputs beyond its own script and the shared ones
define top_stage
@$(STAGE) --name hje_top/$(1) --log $(TOP_BUILD)/$(1).log --outputs $(TOP_BUILD)/$(1).odb \
  --inputs $(2) $(TOP_VIEWS) flow/hje_top/$(1).tcl $(TOP_ROUTE_TCL) \
  --values "$(OPENROAD_VERSION)" "threads=$(TOP_LAYOUT_THREADS)" \
  -- "$(TOP_OPENROAD) flow/hje_top/$(1).tcl"
endef

.PHONY: top-cts top-global-route top-detail-route top-final top-gds top-views

# The slices' mean register latency comes beside their views.
top-cts: top-place
	$(call top_stage,cts,$(TOP_BUILD)/place.odb $(TOP_FUNC_SDC) flow/hje_top/report.tcl flow/common/clock.tcl flow/common/clock_balance.tcl \
	  flow/common/chains.tcl flow/hje_top/chains.tcl \
	  $(dir $(SLICE_LIB))hje_slice_slow.latency $(dir $(SLICE_LIB))hje_slice_fast.latency)

top-global-route: top-cts
	$(call top_stage,global_route,$(TOP_BUILD)/cts.odb $(TOP_FUNC_SDC))

top-detail-route: top-global-route
	$(call top_stage,detail_route,$(TOP_BUILD)/global_route.odb flow/common/fill.tcl)

# Extraction, and where slack is missed or a pin is inside the slew headroom one ECO
# round in a session of its own, then extraction again, and a second round where
# the first left a pin inside the headroom.
top-final: top-detail-route
	@$(STAGE) --name hje_top/final --log $(TOP_BUILD)/final.log --outputs $(TOP_BUILD)/final.odb \
	  --inputs $(TOP_BUILD)/detail_route.odb $(TOP_FUNC_SDC) $(TOP_VIEWS) flow/hje_top/final.tcl \
	    flow/hje_top/eco.tcl flow/common/eco_attempts.sh flow/hje_top/report.tcl flow/common/extract.tcl flow/common/fill.tcl $(TOP_ROUTE_TCL) \
	  --values "$(OPENROAD_VERSION)" "threads=$(TOP_LAYOUT_THREADS)" "FINAL_ECO=$(TOP_FINAL_ECO)" \
	  -- "FINAL_ECO=$(TOP_FINAL_ECO) $(TOP_OPENROAD) flow/hje_top/final.tcl && \
	    if [ -f $(TOP_BUILD)/final_eco_needed ]; then \
	      flow/common/eco_attempts.sh $(TOP_BUILD) '$(TOP_OPENROAD) flow/hje_top/eco.tcl' 2 && \
	      FINAL_PASS=eco $(TOP_OPENROAD) flow/hje_top/final.tcl; fi && \
	    if [ -f $(TOP_BUILD)/final_eco_needed ]; then \
	      ECO_ROUND=2 flow/common/eco_attempts.sh $(TOP_BUILD) '$(TOP_OPENROAD) flow/hje_top/eco.tcl' 2 && \
	      FINAL_PASS=second $(TOP_OPENROAD) flow/hje_top/final.tcl; fi"

# The slice's own stream replaces its abstract.
top-gds: top-final slice-gds
	@$(STAGE) --name hje_top/gds --log $(TOP_BUILD)/gds.log --outputs $(TOP_BUILD)/final.gds \
	  --inputs $(TOP_BUILD)/final.def $(SLICE_BUILD)/final.gds $(SLICE_LEF) flow/common/gds.py \
	  --values "$$(klayout -v)" \
	  -- "$(GDS_MERGE) -rd def_file=$(TOP_BUILD)/final.def -rd top=hje_top \
	    -rd lefs='$(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(SLICE_LEF)' \
	    -rd gds='$(KIT_GDS) $(SLICE_BUILD)/final.gds' -rd allow_empty='fake.*' \
	    -rd out=$(TOP_BUILD)/final.gds"

# The top's own abstract and Liberty views, one session for each corner, on the
# slice's view of the same corner.
TOP_VIEW_DIR := $(TOP_BUILD)/views
TOP_CORNERS := slow typical fast
top-views: top-final
	@$(STAGE) --name hje_top/views --log $(TOP_VIEW_DIR)/views.log \
	  --outputs $(TOP_VIEW_DIR)/hje_top.lef $(TOP_CORNERS:%=$(TOP_VIEW_DIR)/hje_top_%.lib) \
	  --inputs $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(TOP_FUNC_SDC) \
	    $(TOP_CORNERS:%=$(dir $(SLICE_LIB))hje_slice_%.lib) flow/hje_top/views.tcl $(COMMON_TCL) \
	  --values "$(OPENROAD_VERSION)" "threads=$(TOP_LAYOUT_THREADS)" \
	  -- "mkdir -p $(TOP_VIEW_DIR) && VIEW_DIR=$(TOP_VIEW_DIR) $(TOP_OPENROAD) flow/hje_top/views.tcl \
	    $(foreach corner,$(TOP_CORNERS),&& CORNER=$(corner) VIEW_DIR=$(TOP_VIEW_DIR) \
	      $(TOP_OPENROAD) flow/hje_top/views.tcl)"
