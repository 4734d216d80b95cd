PNR_DIR := $(BUILD)/pnr
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC := constraints/pjd_func.sdc
PNR_INPUTS := flow/settings.tcl $(PNR_SDC) $(LIB_VIEWS)
pnr_env = PNR_DIR=$(PNR_DIR) NETLIST=$(PNR_NETLIST) LIB_DIR=$(LIB_DIR) TECH_LEF=$(TECH_LEF) \
	SDC_FILE=$(PNR_SDC) PDK_ROOT=$(PDK_ROOT)
pnr_stage = $(pnr_env) $(router_run) -log $(PNR_DIR)/$(1).log flow/$(2).tcl

.PHONY: floorplan place check-floorplan check-floorplan-fault

floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/4_place.odb

$(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/1_floorplan.def &: $(PNR_NETLIST) $(PNR_INPUTS) flow/floorplan.tcl flow/pins.tcl flow/frozen_pins.tcl
	mkdir -p $(PNR_DIR)
	$(call pnr_stage,1_floorplan,floorplan)

$(PNR_DIR)/2_scan.odb: $(PNR_DIR)/1_floorplan.odb flow/scan_insert.tcl
	$(call pnr_stage,2_scan,scan_insert)

$(PNR_DIR)/3_pdn.odb: $(PNR_DIR)/2_scan.odb flow/pdn.tcl
	$(call pnr_stage,3_pdn,pdn)

$(PNR_DIR)/4_place.odb $(PNR_DIR)/4_place.def &: $(PNR_DIR)/3_pdn.odb flow/place.tcl flow/pins.tcl flow/frozen_pins.tcl flow/scan_stitch.tcl
	$(call pnr_stage,4_place,place)

# floorplan and scan targets of the placed design, or of a routed one with FLOORPLAN_FLAGS=--routed
FLOORPLAN_DEF ?= $(PNR_DIR)/4_place.def
FLOORPLAN_FLAGS ?=
check_floorplan = $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl $(FLOORPLAN_FLAGS) \
	--lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --floorplan $(PNR_DIR)/1_floorplan.def

check-floorplan: $(FLOORPLAN_DEF) $(PNR_DIR)/1_floorplan.def
	$(check_floorplan) $(FLOORPLAN_DEF)

# a copy with one macro turned by 90 degrees must fail
check-floorplan-fault: $(FLOORPLAN_DEF) $(PNR_DIR)/1_floorplan.def
	sed -E '0,/(RM_IHPSG13_1P_512x64_c2_bm_bist \+ FIXED \( [0-9]+ [0-9]+ \)) (N|FS) /s//\1 W /' \
	    $(FLOORPLAN_DEF) > $(PNR_DIR)/fault_turned_macro.def
	if $(check_floorplan) $(PNR_DIR)/fault_turned_macro.def > $(PNR_DIR)/fault_turned_macro.txt; then \
	    cat $(PNR_DIR)/fault_turned_macro.txt; echo "error: the check passed a turned macro"; exit 1; \
	fi
	cat $(PNR_DIR)/fault_turned_macro.txt
	grep -q "orientation" $(PNR_DIR)/fault_turned_macro.txt
	echo "expected failure seen"

# the frozen signal pins, written from release 1.0's placed DEF (FROZEN_PINS_DEF, a 4_place.def built
# at commit 3481dba or any later commit before 1.2 whose rtl/ and flow/ are release 1.0's)
.PHONY: frozen-pins
frozen-pins:
	$(PYTHON) scripts/frozen_pins.py --def $(FROZEN_PINS_DEF) \
	    --source "release 1.0's placed DEF (rt-10's placement)" --out flow/frozen_pins.tcl
