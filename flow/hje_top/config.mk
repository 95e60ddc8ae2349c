# hje_top synthesis in ORFS, with the slice as a hardened block

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_ROOT)/flow/common/synth.mk

export DESIGN_NAME = hje_top
export DESIGN_NICKNAME = hje_top

# The RTL list is the design description's, less the slice's own sources: the slice
# comes from its Liberty view as a blackbox. The clock gate wrapper serves both levels.
TOP_RTL_PATTERNS := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/hje_top.json'))['files']))")
SLICE_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/hje_slice.json'))['files']))")
SHARED_RTL := rtl/hje_clock_gate.sv
TOP_RTL := $(filter-out $(filter-out $(SHARED_RTL),$(SLICE_RTL)),$(patsubst $(PROJECT_ROOT)/%,%,$(wildcard $(addprefix $(PROJECT_ROOT)/,$(TOP_RTL_PATTERNS)))))
export VERILOG_FILES = $(sort $(addprefix $(PROJECT_ROOT)/,$(TOP_RTL)))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/hje_top_func.sdc

export SLICE_LEF ?= $(PROJECT_ROOT)/build/hje_slice/abstract/hje_slice.lef
export SLICE_LIB ?= $(PROJECT_ROOT)/build/hje_slice/abstract/hje_slice_slow.lib
export ADDITIONAL_LEFS = $(SLICE_LEF) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(SLICE_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

