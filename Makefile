SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include tb/tb.mk

TOP := pjd
BUILD := build
DESIGN := design.json
PYTHON := python3
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

# field of design.json, by a dotted path, as a word list
design_field = $(shell $(PYTHON) -c 'import functools, json; value = functools.reduce(lambda d, k: (d or {}).get(k), "$(1)".split("."), json.load(open("$(DESIGN)"))); print(" ".join(value or []))')

# kit views
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# the flow scripts' platform carries the technology LEF that sign-off reads, whose via rules
# and TopMetal1 pitch differ from the kit's copy, so the layout is built on that one
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
MACRO_LEFS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
MACRO_LIBS_SLOW := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
MACRO_LIBS_TYP := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
MACRO_LIBS_FAST := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

# restricted library
LIB_DIR := $(BUILD)/lib
LIB_SLOW := $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
LIB_TYP := $(LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib
LIB_FAST := $(LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib
SC_LEF := $(LIB_DIR)/sg13g2_stdcell.lef
APPROVED := $(LIB_DIR)/approved.txt
DONT_USE := $(LIB_DIR)/dont_use.txt
LIB_VIEWS := $(LIB_SLOW) $(LIB_TYP) $(LIB_FAST) $(SC_LEF) $(APPROVED) $(DONT_USE)

.PHONY: lib
lib: $(LIB_VIEWS)

$(LIB_VIEWS) &: flow/restrict_lib.py
	mkdir -p $(LIB_DIR)
	$(PYTHON) flow/restrict_lib.py --out $(LIB_DIR) $(addprefix --macro ,$(MACROS)) | tee $(LIB_DIR)/restrict.log

# synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
ifneq ($(wildcard $(DESIGN)),)
SYNTH_FILES := $(call design_field,files)
SYNTH_INCLUDES := $(call design_field,inc)
SYNTH_SDC := $(call design_field,flow.sdc)
else
SYNTH_FILES := rtl/pjd_pkg.sv $(filter-out rtl/pjd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_INCLUDES :=
SYNTH_SDC :=
endif

.PHONY: synth
synth: $(SYNTH_DIR)/check_cells.txt

# the list of sources is kept in a file, so that a changed list also reruns synthesis
SYNTH_SOURCES := $(SYNTH_DIR)/sources.txt

$(SYNTH_NETLIST): $(SYNTH_FILES) $(SYNTH_SDC) $(SYNTH_SOURCES) $(LIB_VIEWS) $(SYNTH_SCRIPT)
	$(synth_run)

$(SYNTH_SOURCES): FORCE
	@mkdir -p $(@D)
	@printf '%s\n' files $(SYNTH_FILES) include $(SYNTH_INCLUDES) sdc $(SYNTH_SDC) | cmp -s - $@ || \
	    printf '%s\n' files $(SYNTH_FILES) include $(SYNTH_INCLUDES) sdc $(SYNTH_SDC) > $@

$(SYNTH_DIR)/check_cells.txt: $(SYNTH_NETLIST) $(APPROVED) scripts/check_cells.py
	$(PYTHON) scripts/check_cells.py --approved $(APPROVED) $< | tee $@

# floorplan
include flow/flow.mk
include flow/flow_back.mk
include ci.mk

# placement

# clock tree

# routing

# cell-list check
# CHECK_CELLS_INPUT names the netlist or DEF to check, the synthesized netlist by default
CHECK_CELLS_INPUT ?= $(SYNTH_NETLIST)
CELL_FAULTS := tests/faults/bad_cells.v tests/faults/bad_cells.def

.PHONY: check-cells check-cells-fault
check-cells: $(APPROVED)
	$(PYTHON) scripts/check_cells.py --approved $(APPROVED) $(CHECK_CELLS_INPUT)

# each fault input must fail the check and name both unapproved cells
check-cells-fault: $(APPROVED)
	@for input in $(CELL_FAULTS); do \
	    if output=$$($(PYTHON) scripts/check_cells.py --approved $(APPROVED) $$input); then \
	        echo "$$output"; echo "error: the check passed $$input"; exit 1; \
	    fi; \
	    echo "$$output"; \
	    for cell in sg13g2_nand4_1 sg13g2_dlygate4sd3_1; do \
	        grep -q "($$cell)" <<< "$$output" || { echo "error: $$cell in $$input not reported"; exit 1; }; \
	    done; \
	    echo "expected failure seen for $$input"; \
	done

.PHONY: FORCE
FORCE:
