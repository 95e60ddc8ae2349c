# Layout targets that sign-off does not measure, each with its planted faults

LAYOUTCHECK_BUILD := build/layoutcheck
SLICE_DB ?= build/hje_slice/final.odb
TOP_DB ?= build/hje_top/final.odb
SLICE_SIGNOFF ?= build/signoff/hje_slice
TOP_SIGNOFF ?= build/signoff/hje_top

PYTHON ?= python3
LAYOUT_OPENROAD = timeout 600 openroad -no_init -exit
LAYOUT_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: layout-checks layout-check-faults
.PHONY: slvt-check slvt-check-faults utilization-check utilization-check-faults
.PHONY: channel-check channel-check-faults pin-side-check pin-side-check-faults
.PHONY: ir-sum-check ir-sum-check-faults outline-check-faults

# Every check runs, and the target fails if any of them failed.
LAYOUT_CHECKS := slvt-check utilization-check channel-check pin-side-check ir-sum-check

layout-checks:
	@failed=0; \
	for check in $(LAYOUT_CHECKS); do \
	  $(LAYOUT_MAKE) $$check || failed=$$((failed + 1)); \
	done; \
	echo "layout checks: $$failed of $(words $(LAYOUT_CHECKS)) failed"; \
	test $$failed -eq 0

layout-check-faults: slvt-check-faults utilization-check-faults channel-check-faults \
  pin-side-check-faults ir-sum-check-faults outline-check-faults

# layout_faults, the check's target, the database variable that takes the bad copy,
# the script that plants the fault, and pairs of fault and the item that must catch it
define layout_faults
@mkdir -p $(LAYOUTCHECK_BUILD)
@missed=0; \
for pair in $(4); do \
  fault=$${pair%%:*}; item=$${pair#*:}; bad=$(LAYOUTCHECK_BUILD)/$$fault.odb; \
  if ! $(2)=$($(2)) FAULT=$$fault FAULT_DB=$$bad $(LAYOUT_OPENROAD) $(3) \
      > $(LAYOUTCHECK_BUILD)/$$fault.perturb.log 2>&1; then \
    echo "fault $$fault: not planted, see $(LAYOUTCHECK_BUILD)/$$fault.perturb.log"; missed=$$((missed + 1)); continue; \
  fi; \
  if $(LAYOUT_MAKE) $(1) $(2)=$$bad > $(LAYOUTCHECK_BUILD)/$$fault.log 2>&1; then \
    echo "fault $$fault: missed, the check passed"; missed=$$((missed + 1)); \
  elif grep -q "^FAIL $$item " $(LAYOUTCHECK_BUILD)/$$fault.log; then \
    echo "fault $$fault: caught by $$item"; grep "^FAIL $$item " $(LAYOUTCHECK_BUILD)/$$fault.log; \
  else \
    echo "fault $$fault: missed by $$item, see $(LAYOUTCHECK_BUILD)/$$fault.log"; missed=$$((missed + 1)); \
  fi; \
done; \
echo "faults: $$missed of $(words $(4)) missed"; \
test $$missed -eq 0
endef

# SLVT share

slvt-check:
	SLICE_DB=$(SLICE_DB) TOP_DB=$(TOP_DB) $(LAYOUT_OPENROAD) scripts/layout/slvt.tcl

slvt-check-faults:
	$(call layout_faults,slvt-check,SLICE_DB,scripts/layout/perturb_slice.tcl,slvt_slice:slvt_slice)
	$(call layout_faults,slvt-check,TOP_DB,scripts/layout/perturb_top.tcl,slvt_top:slvt_top)

# Slice utilization

utilization-check:
	SLICE_DB=$(SLICE_DB) $(LAYOUT_OPENROAD) scripts/layout/utilization.tcl

utilization-check-faults:
	$(call layout_faults,utilization-check,SLICE_DB,scripts/layout/perturb_slice.tcl,cells_added:utilization cells_removed:utilization)

# Channels between slices

channel-check:
	TOP_DB=$(TOP_DB) $(LAYOUT_OPENROAD) scripts/layout/channels.tcl

channel-check-faults:
	$(call layout_faults,channel-check,TOP_DB,scripts/layout/perturb_top.tcl,slices_apart:slices_west slice_off_spine:spine_u_slice2)

# Pin sides
#
# The slice's own pin items come from its floorplan check, run on the same database.
# Only those items are judged here, since the rest of that check has its own target.
SLICE_PIN_ITEMS := pins_west pins_notch pins_elsewhere

pin-side-check:
	@mkdir -p $(LAYOUTCHECK_BUILD)
	@failed=0; \
	TOP_DB=$(TOP_DB) $(LAYOUT_OPENROAD) scripts/layout/pin_sides.tcl || failed=1; \
	SLICE_DB=$(SLICE_DB) $(LAYOUT_OPENROAD) scripts/check_slice_floorplan.tcl \
	  > $(LAYOUTCHECK_BUILD)/slice_floorplan.log 2>&1; \
	for item in $(SLICE_PIN_ITEMS); do \
	  found=$$(grep -E "^(PASS|WARN|FAIL) +$$item " $(LAYOUTCHECK_BUILD)/slice_floorplan.log); \
	  if [ -z "$$found" ]; then \
	    echo "FAIL $$item not reported by the slice floorplan check, see $(LAYOUTCHECK_BUILD)/slice_floorplan.log"; \
	    failed=1; \
	  else \
	    echo "$$found"; \
	    case "$$found" in PASS*) ;; *) failed=1 ;; esac; \
	  fi; \
	done; \
	echo "slice pin check: $(words $(SLICE_PIN_ITEMS)) items from $(SLICE_DB)"; \
	test $$failed -eq 0

pin-side-check-faults:
	$(call layout_faults,pin-side-check,TOP_DB,scripts/layout/perturb_top.tcl,build_pin_north:ports_build slice_turned:pins_u_slice3)
	$(call layout_faults,pin-side-check,SLICE_DB,scripts/perturb_slice_floorplan.tcl,result_pin_east:pins_notch)

# IR drop of both levels

# IR_SUM_ARGS=--eco reads the runs of the configurations after the ECO.
IR_SUM_ARGS ?=

ir-sum-check:
	$(PYTHON) scripts/layout/ir_sum.py $(IR_SUM_ARGS) $(SLICE_SIGNOFF) $(TOP_SIGNOFF)

IR_FAULTS := over_budget:top:drop_VDD rail_missing:slice:report_slice not_measured:top:report_top

ir-sum-check-faults:
	@mkdir -p $(LAYOUTCHECK_BUILD)
	@missed=0; \
	for entry in $(IR_FAULTS); do \
	  fault=$${entry%%:*}; level=$$(echo $$entry | cut -d: -f2); item=$${entry##*:}; \
	  slice=$(SLICE_SIGNOFF); top=$(TOP_SIGNOFF); bad=$(LAYOUTCHECK_BUILD)/ir_$$fault; \
	  if [ $$level = slice ]; then good=$$slice; slice=$$bad; else good=$$top; top=$$bad; fi; \
	  if ! $(PYTHON) scripts/layout/perturb_ir.py $$fault $$good $$bad > $(LAYOUTCHECK_BUILD)/ir_$$fault.perturb.log 2>&1; then \
	    echo "fault $$fault: not planted, see $(LAYOUTCHECK_BUILD)/ir_$$fault.perturb.log"; missed=$$((missed + 1)); continue; \
	  fi; \
	  if $(LAYOUT_MAKE) ir-sum-check SLICE_SIGNOFF=$$slice TOP_SIGNOFF=$$top > $(LAYOUTCHECK_BUILD)/ir_$$fault.log 2>&1; then \
	    echo "fault $$fault: missed, the check passed"; missed=$$((missed + 1)); \
	  elif grep -q "^FAIL $$item " $(LAYOUTCHECK_BUILD)/ir_$$fault.log; then \
	    echo "fault $$fault: caught by $$item"; grep "^FAIL $$item " $(LAYOUTCHECK_BUILD)/ir_$$fault.log; \
	  else \
	    echo "fault $$fault: missed by $$item, see $(LAYOUTCHECK_BUILD)/ir_$$fault.log"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "faults: $$missed of $(words $(IR_FAULTS)) missed"; \
	test $$missed -eq 0

# Slice outlines at the top
#
# A spine cell moved into a slice's wide part, clear of the notch, must stop the
# existing outline check.
outline-check-faults:
	@mkdir -p $(LAYOUTCHECK_BUILD)
	@bad=$(LAYOUTCHECK_BUILD)/cell_in_body.odb; \
	TOP_DB=$(TOP_DB) FAULT=cell_in_body FAULT_DB=$$bad $(LAYOUT_OPENROAD) scripts/layout/perturb_top.tcl \
	  > $(LAYOUTCHECK_BUILD)/cell_in_body.perturb.log 2>&1 || \
	  { echo "fault cell_in_body: not planted, see $(LAYOUTCHECK_BUILD)/cell_in_body.perturb.log"; exit 1; }; \
	cell=$$(sed -n 's/^fault: \(.*\) moved into .*/\1/p' $(LAYOUTCHECK_BUILD)/cell_in_body.perturb.log); \
	if $(LAYOUT_MAKE) top-outline-check OUTLINE_DB=$$bad > $(LAYOUTCHECK_BUILD)/cell_in_body.log 2>&1; then \
	  echo "fault cell_in_body: missed, the check passed"; exit 1; \
	elif [ -n "$$cell" ] && grep -qF "outline fault: $$cell " $(LAYOUTCHECK_BUILD)/cell_in_body.log; then \
	  echo "fault cell_in_body: caught"; grep -F "outline fault: $$cell " $(LAYOUTCHECK_BUILD)/cell_in_body.log; \
	else \
	  echo "fault cell_in_body: missed, $$cell is not named, see $(LAYOUTCHECK_BUILD)/cell_in_body.log"; exit 1; \
	fi

# Hold cells of one level by stage, and on its final database by the load that
# ends each chain (a report, not a check)
HOLD_LEVEL ?= hje_top
.PHONY: hold-cells-report
hold-cells-report:
	HOLD_DBS="$(foreach stage,cts global_route final,build/$(HOLD_LEVEL)/$(stage).odb)" \
	  $(LAYOUT_OPENROAD) scripts/layout/hold_cells.tcl
