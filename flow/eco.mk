# ECO: the CRC-32 bucket index
#
# The RTL and testbench changes of the ECO stand as patches in eco/. make applies
# every one of them to a copy of rtl/ and tb/ in $(ECO_SRC), and the frozen files stay
# as they are, so the pre-ECO databases still rebuild from them. A patch that does
# not apply stops the target.

ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-src
eco-src:
	@test -n "$(ECO_PATCHES)" || { echo "eco-src: no patch in eco/"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --batch --no-backup-if-mismatch --quiet < $$patch \
	    || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done

# Synthesis of the patched RTL
#
# The slice's own settings and barred cells, with the RTL list of the ECO's design
# description.
ECO_BUILD := build/hje_slice_eco
ECO_DESIGN := designs/hje_slice_eco.json
ECO_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")
ECO_ORFS := $(abspath $(ECO_BUILD)/orfs)

.PHONY: eco-slice-synth eco-slice-cones eco-slice-apply eco-slice-final eco-slice-gds eco-slice-abstract eco-slice

eco-slice-synth: eco-src
	@$(STAGE) --name hje_slice_eco/synth --log $(ECO_BUILD)/synth.log --outputs $(ECO_BUILD)/synth.v \
	  --inputs $(ECO_RTL) $(ECO_DESIGN) $(SLICE_FUNC_SDC) flow/hje_slice_eco/config.mk flow/common/synth.mk \
	    flow/common/synth_report.py \
	  --values "$(YOSYS_VERSION)" "$(OPENROAD_VERSION)" "threads=$(ECO_LAYOUT_THREADS)" "$(SLICE_DONT_USE)" \
	  -- "rm -rf $(ECO_ORFS) && \
	    $(ORFS_MAKE) -f $(FLOW_HOME)/Makefile \
	      DESIGN_CONFIG=$(abspath flow/hje_slice_eco/config.mk) \
	      RESULTS_DIR=$(ECO_ORFS)/results LOG_DIR=$(ECO_ORFS)/logs \
	      REPORTS_DIR=$(ECO_ORFS)/reports OBJECTS_DIR=$(ECO_ORFS)/objects \
	      NUM_CORES=$(ECO_LAYOUT_THREADS) DONT_USE_CELLS='$(SLICE_DONT_USE)' synth && \
	    cp $(ECO_ORFS)/results/1_2_yosys.v $(ECO_BUILD)/synth.v && \
	    $(PYTHON) flow/common/synth_report.py $(ECO_ORFS)/reports/synth_stat.txt \
	      > $(ECO_BUILD)/synth.rpt && cat $(ECO_BUILD)/synth.rpt"

# Changed cones
#
# Endpoints whose function differs between the slice's synthesis and the ECO's, by
# simulation of both netlists with registers, ports and macro outputs as free
# inputs, then proved: the rest equal by ABC, each changed one told apart by Yosys.
ECO_LIBERTY = $(sort $(foreach family,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_*VT_SS_nldm_*.lib.gz)) \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_*.lib))
ECO_START := $(SLICE_BUILD)

eco-slice-cones: eco-slice-synth
	@$(STAGE) --name hje_slice_eco/cones --log $(ECO_BUILD)/cones.log --outputs $(ECO_BUILD)/cones/cones.txt \
	  --inputs $(ECO_START)/synth.v $(ECO_BUILD)/synth.v flow/hje_slice_eco/cones.py \
	  --values "$(YOSYS_VERSION)" "$(ECO_LIBERTY)" \
	  -- "$(PYTHON) flow/hje_slice_eco/cones.py --before $(ECO_START)/synth.v --after $(ECO_BUILD)/synth.v \
	    --liberty $(ECO_LIBERTY) --out $(ECO_BUILD)/cones"

# ECO on the routed slice
#
# The start is the pre-ECO build's routed database and its SPEF, read as they
# stand: the ECO never starts the slice's own flow. The round runs in up to three
# sessions, as the final stage's (eco_attempts.sh).
ECO_OPENROAD = BUILD_DIR=$(ECO_BUILD) START_DIR=$(ECO_START) FUNC_SDC=$(SLICE_FUNC_SDC) FLOW_HOME=$(FLOW_HOME) \
  QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(ECO_LAYOUT_THREADS) -exit
ECO_TCL := flow/hje_slice_eco/directory.tcl flow/hje_slice/settings.tcl flow/common/extract.tcl $(COMMON_TCL)

eco-slice-apply: eco-slice-cones
	@$(STAGE) --name hje_slice_eco/apply --log $(ECO_BUILD)/apply.log --outputs $(ECO_BUILD)/eco.odb \
	  --inputs $(ECO_START)/final.odb $(ECO_START)/final.spef $(ECO_BUILD)/cones/cones.txt $(SLICE_FUNC_SDC) \
	    flow/hje_slice_eco/apply.tcl flow/common/fill.tcl flow/common/eco_attempts.sh $(ECO_TCL) \
	  --values "$(OPENROAD_VERSION)" "threads=$(ECO_LAYOUT_THREADS)" \
	  -- "flow/common/eco_attempts.sh $(ECO_BUILD) '$(ECO_OPENROAD) flow/hje_slice_eco/apply.tcl' && \
	    if [ -f $(ECO_BUILD)/final_eco_failed ]; then echo 'eco: the round failed'; exit 1; fi && \
	    cat $(ECO_BUILD)/apply.rpt"

eco-slice-final: eco-slice-apply
	@$(STAGE) --name hje_slice_eco/final --log $(ECO_BUILD)/final.log \
	  --outputs $(ECO_BUILD)/final.spef $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v \
	  --inputs $(ECO_BUILD)/eco.odb $(ECO_BUILD)/apply.rpt $(SLICE_FUNC_SDC) flow/hje_slice_eco/final.tcl $(ECO_TCL) \
	  --values "$(OPENROAD_VERSION)" "threads=$(ECO_LAYOUT_THREADS)" \
	  -- "$(ECO_OPENROAD) flow/hje_slice_eco/final.tcl"

eco-slice-gds: eco-slice-final
	@$(STAGE) --name hje_slice_eco/gds --log $(ECO_BUILD)/gds.log --outputs $(ECO_BUILD)/final.gds \
	  --inputs $(ECO_BUILD)/final.def flow/common/gds.py \
	  --values "$$(klayout -v)" \
	  -- "$(GDS_MERGE) -rd def_file=$(ECO_BUILD)/final.def -rd top=hje_slice \
	    -rd lefs='$(KIT_LEFS) $(SLICE_MACRO_LEFS)' -rd gds='$(KIT_GDS)' -rd allow_empty='fake.*' \
	    -rd out=$(ECO_BUILD)/final.gds"

# One session for each corner, as slice-abstract
ECO_ABSTRACT := $(ECO_BUILD)/abstract
ECO_VIEW_ENV = ABSTRACT_SOURCE=final ABSTRACT_DIR=$(ECO_ABSTRACT)

eco-slice-abstract: eco-slice-final
	@$(STAGE) --name hje_slice_eco/abstract --log $(ECO_ABSTRACT)/abstract.log \
	  --outputs $(ECO_ABSTRACT)/hje_slice.lef $(SLICE_CORNERS:%=$(ECO_ABSTRACT)/hje_slice_%.lib) \
	    $(ECO_ABSTRACT)/hje_slice_fast_early.lib $(SLICE_CORNERS:%=$(ECO_ABSTRACT)/hje_slice_%.latency) \
	  --inputs $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef $(SLICE_FUNC_SDC) flow/hje_slice/abstract_lef.tcl \
	    flow/hje_slice/timing_model.tcl flow/hje_slice/settings.tcl $(COMMON_TCL) \
	  --values "$(OPENROAD_VERSION)" "threads=$(ECO_LAYOUT_THREADS)" \
	  -- "mkdir -p $(ECO_ABSTRACT) && $(ECO_VIEW_ENV) $(ECO_OPENROAD) flow/hje_slice/abstract_lef.tcl \
	    $(foreach corner,$(SLICE_CORNERS),&& CORNER=$(corner) $(ECO_VIEW_ENV) $(ECO_OPENROAD) flow/hje_slice/timing_model.tcl) \
	    && CORNER=fast TIMING_VIEW=early $(ECO_VIEW_ENV) $(ECO_OPENROAD) flow/hje_slice/timing_model.tcl"

eco-slice: eco-slice-gds eco-slice-abstract

# The cone check against a planted fault: a register input of the ECO netlist that
# flips in one input of 2^25, which simulation misses and the proof must catch.
ECO_FAULTS := $(ECO_BUILD)/faults

.PHONY: eco-slice-cones-faults
eco-slice-cones-faults:
	@mkdir -p $(ECO_FAULTS)
	@$(PYTHON) flow/hje_slice_eco/plant_fault.py --netlist $(ECO_BUILD)/synth.v --register 'u_emit.credits[0]' \
	  --out $(ECO_FAULTS)/rare.v
	@if $(PYTHON) flow/hje_slice_eco/cones.py --before $(ECO_START)/synth.v --after $(ECO_FAULTS)/rare.v \
	    --liberty $(ECO_LIBERTY) --out $(ECO_FAULTS)/rare > $(ECO_FAULTS)/rare.log 2>&1; then \
	  echo "fault rare: missed, the check passed"; exit 1; \
	elif grep -q "not proved equal" $(ECO_FAULTS)/rare.log; then \
	  echo "fault rare: caught"; tail -n 1 $(ECO_FAULTS)/rare.log; \
	else \
	  echo "fault rare: the check failed for another reason, see $(ECO_FAULTS)/rare.log"; exit 1; \
	fi

# Frozen exceptions and size goal of the ECO's sign-off, against its apply report
ECO_FROZEN = $(PYTHON) scripts/eco_frozen.py --report $(ECO_BUILD)/apply.rpt --config signoff/hje_slice_eco.toml
ECO_FROZEN_FAULTS := $(ECO_BUILD)/frozen_faults

.PHONY: eco-frozen-check eco-frozen-write eco-frozen-check-faults
eco-frozen-check:
	@$(ECO_FROZEN) --check

eco-frozen-write:
	@$(ECO_FROZEN) --write

# A report written from the configuration's own lists must pass, and the same with one
# name changed or another cell count must fail.
eco-frozen-check-faults:
	@mkdir -p $(ECO_FROZEN_FAULTS)
	@$(PYTHON) -c "import re, sys; text = open('signoff/hje_slice_eco.toml').read(); \
	  names = re.findall(r'\"([^\"]+)\"', re.search(r'^except = \[.*?\]', text, re.M | re.S).group(0)); \
	  count = re.search(r'\* 100\.0 / (\d+)\"', text).group(1); \
	  print('standard_cells_before ' + count); print('\n'.join('removed ' + name for name in names))" \
	  > $(ECO_FROZEN_FAULTS)/clean.rpt
	@sed '$$s/^removed .*/removed eco_fault_cell/' $(ECO_FROZEN_FAULTS)/clean.rpt > $(ECO_FROZEN_FAULTS)/renamed.rpt
	@sed 's/^standard_cells_before .*/standard_cells_before 1/' $(ECO_FROZEN_FAULTS)/clean.rpt \
	  > $(ECO_FROZEN_FAULTS)/count.rpt
	@missed=0; \
	$(PYTHON) scripts/eco_frozen.py --report $(ECO_FROZEN_FAULTS)/clean.rpt --config signoff/hje_slice_eco.toml --check \
	  || { echo "clean report: failed"; missed=1; }; \
	for fault in renamed count; do \
	  if $(PYTHON) scripts/eco_frozen.py --report $(ECO_FROZEN_FAULTS)/$$fault.rpt \
	      --config signoff/hje_slice_eco.toml --check > $(ECO_FROZEN_FAULTS)/$$fault.log 2>&1; then \
	    echo "fault $$fault: missed, the check passed"; missed=1; \
	  else \
	    echo "fault $$fault: caught"; grep '^FAIL' $(ECO_FROZEN_FAULTS)/$$fault.log; \
	  fi; \
	done; \
	test $$missed -eq 0
