# Top after the ECO
#
# The top keeps its routed database, and only the slices' views change, so its ECO
# stage is the top's own final stage on a copy of the pre-ECO final database, timed
# on the ECO'd slice views. Where that misses slack, the final stage runs its ECO
# round, which changes only the top's own cells and wires. The stream takes the
# ECO'd slice's GDS. Included by the root Makefile after flow/eco.mk.

ECO_TOP_BUILD := build/hje_top_eco
ECO_SLICE_ABSTRACT := build/hje_slice_eco/abstract
ECO_SLICE_LEF := $(ECO_SLICE_ABSTRACT)/hje_slice.lef
ECO_SLICE_LIB := $(ECO_SLICE_ABSTRACT)/hje_slice_slow.lib
ECO_TOP_VIEWS := $(ECO_SLICE_LEF) $(ECO_SLICE_LIB) $(ECO_SLICE_ABSTRACT)/hje_slice_fast.lib \
  $(ECO_SLICE_ABSTRACT)/hje_slice_fast_early.lib
ECO_TOP_OPENROAD = TOP_BUILD=$(ECO_TOP_BUILD) TOP_FUNC_SDC=$(TOP_FUNC_SDC) SLICE_LEF=$(ECO_SLICE_LEF) \
  SLICE_LIB=$(ECO_SLICE_LIB) FLOW_HOME=$(FLOW_HOME) openroad -no_init -threads $(ECO_TOP_LAYOUT_THREADS) -exit

.PHONY: eco-top-synth eco-top-synth-faults eco-top-final eco-top-gds eco-top-views eco-top

# Netlist after the ECO
#
# The top's synthesis reads none of the slice's own sources, since the slice comes in
# as its Liberty view, so the patched RTL gives the top the netlist it had. The stage
# takes that netlist, and stops if a patch touches a file that the top reads.
ECO_TOP_FILES_CHECK = $(PYTHON) scripts/eco_top_files.py

eco-top-synth: top-final
	@$(STAGE) --name hje_top_eco/synth --log $(ECO_TOP_BUILD)/synth.log --outputs $(ECO_TOP_BUILD)/synth.v \
	  --inputs $(TOP_BUILD)/synth.v $(ECO_PATCHES) designs/hje_slice.json scripts/eco_top_files.py \
	  -- "$(ECO_TOP_FILES_CHECK) $(ECO_PATCHES) && mkdir -p $(ECO_TOP_BUILD) && \
	    cp $(TOP_BUILD)/synth.v $(ECO_TOP_BUILD)/synth.v"

# A patch on the top's own RTL must stop the stage.
eco-top-synth-faults:
	@mkdir -p $(ECO_TOP_BUILD)/faults
	@printf -- '--- a/rtl/hje_top.sv\n+++ b/rtl/hje_top.sv\n' > $(ECO_TOP_BUILD)/faults/top.patch
	@if $(ECO_TOP_FILES_CHECK) $(ECO_TOP_BUILD)/faults/top.patch; then \
	  echo "fault top: missed, the check passed"; exit 1; fi
	@echo "fault top: caught"
	@$(ECO_TOP_FILES_CHECK) $(ECO_PATCHES)

# The copy goes in as the stage's routed database, with the router's report that
# describes it: the pre-ECO ECO round's, where one ran and did not fail, or else the
# detailed route's. The final stage reads it for violations left.
eco-top-final: top-final eco-slice-abstract
	@$(STAGE) --name hje_top_eco/final --log $(ECO_TOP_BUILD)/final.log --outputs $(ECO_TOP_BUILD)/final.odb \
	  --inputs $(TOP_BUILD)/final.odb $(TOP_BUILD)/detail_route_drc.rpt $(TOP_FUNC_SDC) $(ECO_TOP_VIEWS) \
	    flow/hje_top/final.tcl flow/hje_top/eco.tcl flow/common/eco_attempts.sh flow/hje_top/report.tcl \
	    flow/common/extract.tcl flow/common/fill.tcl $(TOP_ROUTE_TCL) \
	  --values "$(OPENROAD_VERSION)" "threads=$(ECO_TOP_LAYOUT_THREADS)" "FINAL_ECO=$(TOP_FINAL_ECO)" \
	  -- "mkdir -p $(ECO_TOP_BUILD) && rm -f $(ECO_TOP_BUILD)/final_eco_* && \
	    cp $(TOP_BUILD)/final.odb $(ECO_TOP_BUILD)/detail_route.odb && \
	    if [ -f $(TOP_BUILD)/final_eco_drc.rpt ] && [ ! -f $(TOP_BUILD)/final_eco_failed ]; then \
	      cp $(TOP_BUILD)/final_eco_drc.rpt $(ECO_TOP_BUILD)/detail_route_drc.rpt; \
	    else cp $(TOP_BUILD)/detail_route_drc.rpt $(ECO_TOP_BUILD)/detail_route_drc.rpt; fi && \
	    FINAL_ECO=$(TOP_FINAL_ECO) $(ECO_TOP_OPENROAD) flow/hje_top/final.tcl && \
	    if [ -f $(ECO_TOP_BUILD)/final_eco_needed ]; then \
	      flow/common/eco_attempts.sh $(ECO_TOP_BUILD) '$(ECO_TOP_OPENROAD) flow/hje_top/eco.tcl' 2 && \
	      FINAL_PASS=eco $(ECO_TOP_OPENROAD) flow/hje_top/final.tcl; fi && \
	    if [ -f $(ECO_TOP_BUILD)/final_eco_needed ]; then \
	      ECO_ROUND=2 flow/common/eco_attempts.sh $(ECO_TOP_BUILD) '$(ECO_TOP_OPENROAD) flow/hje_top/eco.tcl' 2 && \
	      FINAL_PASS=second $(ECO_TOP_OPENROAD) flow/hje_top/final.tcl; fi"

eco-top-gds: eco-top-final eco-slice-gds
	@$(STAGE) --name hje_top_eco/gds --log $(ECO_TOP_BUILD)/gds.log --outputs $(ECO_TOP_BUILD)/final.gds \
	  --inputs $(ECO_TOP_BUILD)/final.def build/hje_slice_eco/final.gds $(ECO_SLICE_LEF) flow/common/gds.py \
	  --values "$$(klayout -v)" \
	  -- "$(GDS_MERGE) -rd def_file=$(ECO_TOP_BUILD)/final.def -rd top=hje_top \
	    -rd lefs='$(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(ECO_SLICE_LEF)' \
	    -rd gds='$(KIT_GDS) build/hje_slice_eco/final.gds' -rd allow_empty='fake.*' \
	    -rd out=$(ECO_TOP_BUILD)/final.gds"

eco-top-views: eco-top-final
	@$(STAGE) --name hje_top_eco/views --log $(ECO_TOP_BUILD)/views/views.log \
	  --outputs $(ECO_TOP_BUILD)/views/hje_top.lef $(TOP_CORNERS:%=$(ECO_TOP_BUILD)/views/hje_top_%.lib) \
	  --inputs $(ECO_TOP_BUILD)/final.odb $(ECO_TOP_BUILD)/final.spef $(TOP_FUNC_SDC) \
	    $(TOP_CORNERS:%=$(ECO_SLICE_ABSTRACT)/hje_slice_%.lib) flow/hje_top/views.tcl $(COMMON_TCL) \
	  --values "$(OPENROAD_VERSION)" "threads=$(ECO_TOP_LAYOUT_THREADS)" \
	  -- "mkdir -p $(ECO_TOP_BUILD)/views && VIEW_DIR=$(ECO_TOP_BUILD)/views $(ECO_TOP_OPENROAD) flow/hje_top/views.tcl \
	    $(foreach corner,$(TOP_CORNERS),&& CORNER=$(corner) VIEW_DIR=$(ECO_TOP_BUILD)/views \
	      $(ECO_TOP_OPENROAD) flow/hje_top/views.tcl)"

eco-top: eco-top-synth eco-top-gds eco-top-views

# Hand-off views of both levels after the ECO, beside those of make views
.PHONY: views-eco
views-eco: eco-slice eco-top
	$(MAKE) --no-print-directory views-sdc-eco
	$(VIEWS) --level hje_slice_eco gds=$(ECO_BUILD)/final.gds lef=$(ECO_SLICE_LEF) \
	  $(foreach corner,$(SLICE_CORNERS),lib_$(corner)=$(ECO_SLICE_ABSTRACT)/hje_slice_$(corner).lib) \
	  lib_fast_early=$(ECO_SLICE_ABSTRACT)/hje_slice_fast_early.lib \
	  netlist=$(ECO_BUILD)/final.v netlist_pg=$(ECO_BUILD)/final_power.v spef=$(ECO_BUILD)/final.spef \
	  $(call view_sdc_views,hje_slice_eco)
	$(VIEWS) --level hje_top_eco gds=$(ECO_TOP_BUILD)/final.gds lef=$(ECO_TOP_BUILD)/views/hje_top.lef \
	  $(foreach corner,$(TOP_CORNERS),lib_$(corner)=$(ECO_TOP_BUILD)/views/hje_top_$(corner).lib) \
	  netlist=$(ECO_TOP_BUILD)/final.v netlist_pg=$(ECO_TOP_BUILD)/final_power.v spef=$(ECO_TOP_BUILD)/final.spef \
	  $(call view_sdc_views,hje_top_eco)
