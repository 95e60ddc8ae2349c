# Flat timing of the chip, the top with the slice netlist in all four places

FLAT_BUILD := build/flattiming
SLICE_SIGNOFF ?= build/signoff/hje_slice
TOP_SIGNOFF ?= build/signoff/hje_top
FLAT_OUT ?= $(FLAT_BUILD)/check
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_SDC_func ?= constraints/hje_top_func.sdc
FLAT_SDC_shift ?= constraints/hje_top_shift.sdc
FLAT_UNANNOTATED_LIMIT ?= 10
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

FLAT_STA = timeout 3600 sta -no_init -exit
FLAT_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: flat-timing-check flat-timing-check-faults flat-timing-dev-inputs

# One sta session for each mode and corner. A session that stops before its closing
# line, or exits with an error, fails like a failed item.
flat-timing-check:
	@mkdir -p $(FLAT_OUT)
	@failed=0; sessions=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    sessions=$$((sessions + 1)); log=$(FLAT_OUT)/$$mode.$$corner.log; \
	    case $$mode in func) sdc=$(FLAT_SDC_func) ;; shift) sdc=$(FLAT_SDC_shift) ;; *) sdc=none ;; esac; \
	    echo "== $$mode $$corner"; \
	    FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_SDC=$$sdc FLAT_OUT=$(FLAT_OUT) \
	      SLICE_SIGNOFF=$(SLICE_SIGNOFF) TOP_SIGNOFF=$(TOP_SIGNOFF) \
	      FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	      $(FLAT_STA) scripts/flat/flat_timing.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep -E "^(PASS|FAIL|NOTE) " $$log; \
	    if [ $$status -eq 0 ] && grep -Eq "^flat timing $$mode $$corner: [0-9]+ items, 0 failed" $$log; then \
	      grep "^flat timing " $$log; \
	    else \
	      grep "^flat timing " $$log || { echo "FAIL session exit $$status, no closing line, see $$log"; tail -n 5 $$log; }; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	echo "flat timing: $$failed of $$sessions sessions failed, reports in $(FLAT_OUT)"; \
	test $$sessions -gt 0 && test $$failed -eq 0

# Each fault is planted in copies of the inputs under $(FLAT_BUILD)/faults and timed in
# func at SS only. A fault counts as caught when its item fails, and a timing item must
# also lose slack against the clean inputs, since those need not pass yet.
FLAT_FAULT_BUILD := $(FLAT_BUILD)/faults
FLAT_FAULTS := missing_spef:inputs unlinked_slice:link unannotated:annotation \
  crossing_load:spine_to_u_slice0.setup short_period:setup

flat-timing-check-faults:
	@mkdir -p $(FLAT_FAULT_BUILD)
	@$(FLAT_MAKE) flat-timing-check FLAT_MODES=func FLAT_CORNERS=SS FLAT_OUT=$(FLAT_FAULT_BUILD)/clean \
	  > $(FLAT_FAULT_BUILD)/clean.log 2>&1; \
	if ! grep -q "^flat timing func SS: " $(FLAT_FAULT_BUILD)/clean/func.SS.log; then \
	  echo "clean inputs: no closing line, see $(FLAT_FAULT_BUILD)/clean.log"; exit 1; \
	fi; \
	missed=0; \
	for pair in $(FLAT_FAULTS); do \
	  fault=$${pair%%:*}; item=$${pair#*:}; bad=$(FLAT_FAULT_BUILD)/$$fault; \
	  if ! $(PYTHON) scripts/flat/plant_fault.py $$fault $(TOP_SIGNOFF) $(SLICE_SIGNOFF) $(FLAT_SDC_func) $$bad \
	      > $$bad.plant.log 2>&1; then \
	    echo "fault $$fault: not planted, see $$bad.plant.log"; missed=$$((missed + 1)); continue; \
	  fi; \
	  if $(FLAT_MAKE) flat-timing-check FLAT_MODES=func FLAT_CORNERS=SS FLAT_OUT=$$bad/check \
	      TOP_SIGNOFF=$$bad/hje_top SLICE_SIGNOFF=$$bad/hje_slice FLAT_SDC_func=$$bad/hje_top_func.sdc \
	      > $$bad.log 2>&1; then \
	    echo "fault $$fault: missed, the check passed"; missed=$$((missed + 1)); \
	  elif $(PYTHON) scripts/flat/plant_fault.py judge $$item $(FLAT_FAULT_BUILD)/clean/func.SS.rpt $$bad.log; then \
	    echo "fault $$fault: caught by $$item"; \
	  else \
	    echo "fault $$fault: missed by $$item, see $$bad.log"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "faults: $$missed of $(words $(FLAT_FAULTS)) missed"; \
	test $$missed -eq 0

# Netlists and placement parasitics of the placed levels, in the layout of the sign-off
# outputs, for trying the check before anything is routed:
#   make flat-timing-check SLICE_SIGNOFF=$(FLAT_BUILD)/dev/hje_slice TOP_SIGNOFF=$(FLAT_BUILD)/dev/hje_top
FLAT_DEV_SLICE_DB ?= build/hje_slice/place.odb
FLAT_DEV_TOP_DB ?= build/hje_top/place.odb
FLAT_DEV_SLICE_LIB ?= build/hje_slice/abstract/hje_slice_slow.lib

flat-timing-dev-inputs:
	@mkdir -p $(FLAT_BUILD)/dev
	DEV_LEVEL=hje_slice DEV_DB=$(FLAT_DEV_SLICE_DB) DEV_OUT=$(FLAT_BUILD)/dev/hje_slice FLOW_HOME=$(FLOW_HOME) \
	  timeout 1800 openroad -no_init -threads $(THREADS) -exit scripts/flat/dev_inputs.tcl \
	  > $(FLAT_BUILD)/dev/hje_slice.log 2>&1
	DEV_LEVEL=hje_top DEV_DB=$(FLAT_DEV_TOP_DB) DEV_OUT=$(FLAT_BUILD)/dev/hje_top FLOW_HOME=$(FLOW_HOME) \
	  SLICE_LIB=$(FLAT_DEV_SLICE_LIB) \
	  timeout 1800 openroad -no_init -threads $(THREADS) -exit scripts/flat/dev_inputs.tcl \
	  > $(FLAT_BUILD)/dev/hje_top.log 2>&1

# Hold at FF at the top registers behind the slice outputs, on the slice's fast and
# early views as the top's flow reads them and flat, endpoint by endpoint. With
# EARLY_VIEW_FLAT_SLACKS the flat side is taken from an earlier run's file.
EARLY_VIEW_OUT ?= $(FLAT_BUILD)/early_view
EARLY_VIEW_SLICE_VIEWS ?= build/hje_slice/abstract
EARLY_VIEW_FAST_LIB ?= $(EARLY_VIEW_SLICE_VIEWS)/hje_slice_fast.lib
EARLY_VIEW_EARLY_LIB ?= $(EARLY_VIEW_SLICE_VIEWS)/hje_slice_fast_early.lib
EARLY_VIEW_FLAT_SLACKS ?=
TCLSH ?= tclsh

.PHONY: early-view-check early-view-check-faults

early-view-check:
	@mkdir -p $(EARLY_VIEW_OUT)
	@out=$(EARLY_VIEW_OUT); failed=0; \
	flat_slacks=$${EARLY_VIEW_FLAT_SLACKS:-$$out/flat.slacks}; \
	rm -f $$out/view.slacks $$out/early_view.rpt; \
	if [ -z "$(EARLY_VIEW_FLAT_SLACKS)" ]; then rm -f $$out/flat.slacks; sides="view flat"; else sides=view; fi; \
	for side in $$sides; do \
	  EARLY_SIDE=$$side EARLY_SDC=$(FLAT_SDC_func) EARLY_OUT=$$out EARLY_SLACKS=$$out/$$side.slacks \
	    SLICE_SIGNOFF=$(SLICE_SIGNOFF) TOP_SIGNOFF=$(TOP_SIGNOFF) \
	    SLICE_FAST_LIB=$(EARLY_VIEW_FAST_LIB) SLICE_EARLY_LIB=$(EARLY_VIEW_EARLY_LIB) \
	    THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	    $(FLAT_STA) scripts/flat/early_view.tcl > $$out/$$side.log 2>&1; \
	  status=$$?; \
	  grep "^early view $$side: " $$out/$$side.log; \
	  if [ $$status -ne 0 ]; then \
	    echo "FAIL $$side session exit $$status, see $$out/$$side.log"; \
	    rm -f $$out/$$side.slacks; failed=1; \
	  fi; \
	done; \
	echo "inputs: $(TOP_SIGNOFF), $(SLICE_SIGNOFF), $(EARLY_VIEW_FAST_LIB) max, $(EARLY_VIEW_EARLY_LIB) min, flat $$flat_slacks"; \
	$(TCLSH) scripts/flat/early_view_compare.tcl $$out/view.slacks $$flat_slacks > $$out/early_view.rpt 2>&1; \
	status=$$?; \
	cat $$out/early_view.rpt; \
	grep -Eq "^(PASS|FAIL)$$" $$out/early_view.rpt || { echo "FAIL no verdict from the comparison"; failed=1; }; \
	test $$status -eq 0 && test $$failed -eq 0

# The late fast view read for min, and no early view at all. Each is timed on the
# views only against the clean run's flat side, and is caught when the check fails
# with a range of differences unlike the clean one.
EARLY_VIEW_FAULT_BUILD := $(FLAT_BUILD)/early_view_faults
EARLY_VIEW_FAULTS := late_for_min missing_early

early-view-check-faults:
	@mkdir -p $(EARLY_VIEW_FAULT_BUILD)
	@build=$(EARLY_VIEW_FAULT_BUILD); \
	$(FLAT_MAKE) early-view-check EARLY_VIEW_OUT=$$build/clean > $$build/clean.log 2>&1; \
	if [ ! -s $$build/clean/flat.slacks ] || ! grep -q "^early view less flat: " $$build/clean.log; then \
	  echo "clean inputs: no comparison, see $$build/clean.log"; exit 1; \
	fi; \
	clean_range=$$(grep "^early view less flat: " $$build/clean.log); \
	echo "clean: $$clean_range, $$(tail -n 1 $$build/clean.log)"; \
	missed=0; \
	for fault in $(EARLY_VIEW_FAULTS); do \
	  bad=$$build/$$fault; rm -rf $$bad; mkdir -p $$bad; \
	  case $$fault in \
	    late_for_min) cp $(EARLY_VIEW_FAST_LIB) $$bad/hje_slice_fast_early.lib ;; \
	    missing_early) ;; \
	  esac; \
	  if $(FLAT_MAKE) early-view-check EARLY_VIEW_OUT=$$bad/check EARLY_VIEW_EARLY_LIB=$$bad/hje_slice_fast_early.lib \
	      EARLY_VIEW_FLAT_SLACKS=$$build/clean/flat.slacks > $$bad.log 2>&1; then \
	    echo "fault $$fault: missed, the check passed"; missed=$$((missed + 1)); \
	  elif [ "$$(grep '^early view less flat: ' $$bad.log)" = "$$clean_range" ]; then \
	    echo "fault $$fault: missed, same range as the clean inputs, see $$bad.log"; missed=$$((missed + 1)); \
	  else \
	    echo "fault $$fault: caught, $$(grep -m 1 -E '^(early view less flat|FAIL)' $$bad.log)"; \
	  fi; \
	done; \
	echo "faults: $$missed of $(words $(EARLY_VIEW_FAULTS)) missed"; \
	test $$missed -eq 0
