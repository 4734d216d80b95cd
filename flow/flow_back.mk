KIT_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
KIT_LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYOUT_LEFS := $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)
BACK_SCRIPTS := flow/settings.tcl flow/stage_checks.tcl flow/clock_trim.tcl

PENDING_FILE ?= signoff/pending
PENDING := $(wildcard $(PENDING_FILE))
flow_gate = $(PYTHON) scripts/flow_gate.py --name $(TOP)
PLACED_CHECKS := slack,unconstrained,macros,supply
ROUTED_CHECKS := $(PLACED_CHECKS),wiring,drc,antenna
# fill adds no wires, so the router's markers are judged at routing
FINAL_CHECKS := $(PLACED_CHECKS),wiring,antenna

.PHONY: cts route finish gds layout-image eco check-clocks check-hold-buffers \
	check-hold-buffers-fault check-flow-gate-fault check-clocks-fault check-gds-merge-fault

cts: $(PNR_DIR)/reports/5_cts/gate.txt
route: $(PNR_DIR)/reports/6_route/gate.txt
finish: $(PNR_DIR)/reports/7_final/gate.txt
gds: $(PNR_DIR)/pjd.gds
layout-image: $(PNR_DIR)/layout.png
eco: $(PNR_DIR)/reports/8_eco/gate.txt

# clock tree and timing repair
$(PNR_DIR)/5_cts.odb: $(PNR_DIR)/4_place.odb flow/cts.tcl $(BACK_SCRIPTS)
	$(call pnr_stage,5_cts,cts)

# routing
$(PNR_DIR)/6_route.odb $(PNR_DIR)/6_route.def &: $(PNR_DIR)/5_cts.odb $(PNR_DIR)/reports/5_cts/gate.txt flow/route.tcl $(BACK_SCRIPTS)
	$(call pnr_stage,6_route,route)

# fill and final views
$(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final.spef &: \
		$(PNR_DIR)/6_route.odb $(PNR_DIR)/reports/6_route/gate.txt flow/finish.tcl $(BACK_SCRIPTS)
	$(call pnr_stage,7_final,finish)

# a scripted round of repair on the final database, each corner timed on the final database as the
# hand-off extracts it (maximum RC at slow, minimum RC at fast), in a session of its own
FINAL_CORNERS := $(PNR_DIR)/final_corners
$(FINAL_CORNERS)/done: $(PNR_DIR)/final.odb flow/handoff_spef.tcl
	rm -rf $(FINAL_CORNERS)
	mkdir -p $(FINAL_CORNERS)
	$(pnr_env) HANDOFF_DB=$< HANDOFF_DIR=$(FINAL_CORNERS) CAP_SCALE="$(subst =, ,$(HANDOFF_CAP_SCALE))" \
	    $(router_run) -log $(FINAL_CORNERS)/spef.log flow/handoff_spef.tcl
	rm -rf $(FINAL_CORNERS)/work
	touch $@

$(PNR_DIR)/8_eco.odb $(PNR_DIR)/8_eco.def &: $(PNR_DIR)/final.odb $(PNR_DIR)/reports/7_final/gate.txt flow/eco.tcl \
		$(FINAL_CORNERS)/done $(BACK_SCRIPTS)
	SPEF_SLOW=$$(echo $(FINAL_CORNERS)/pjd_slow_*.spef) SPEF_FAST=$$(echo $(FINAL_CORNERS)/pjd_fast_*.spef) \
	    $(call pnr_stage,8_eco,eco)

# each stage stops the flow on its failed checks, unless signoff/pending lists them
$(PNR_DIR)/reports/5_cts/gate.txt: $(PNR_DIR)/5_cts.odb scripts/flow_gate.py $(PENDING)
	$(flow_gate) --pending $(PENDING_FILE) --require $(PLACED_CHECKS) $(@D) | tee $@

$(PNR_DIR)/reports/6_route/gate.txt: $(PNR_DIR)/6_route.odb scripts/flow_gate.py $(PENDING)
	$(flow_gate) --pending $(PENDING_FILE) --require $(ROUTED_CHECKS) $(@D) | tee $@

$(PNR_DIR)/reports/7_final/gate.txt: $(PNR_DIR)/final.odb scripts/flow_gate.py $(PENDING)
	$(flow_gate) --pending $(PENDING_FILE) --require $(FINAL_CHECKS) $(@D) | tee $@

$(PNR_DIR)/reports/8_eco/gate.txt: $(PNR_DIR)/8_eco.odb scripts/flow_gate.py $(PENDING)
	$(flow_gate) --pending $(PENDING_FILE) --require $(ROUTED_CHECKS) $(@D) | tee $@

# gds, of the database after the ECO round
$(PNR_DIR)/pjd.gds: $(PNR_DIR)/8_eco.def $(PNR_DIR)/reports/8_eco/gate.txt scripts/gds_merge.py
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $< --lef $(LAYOUT_LEFS) --gds $(KIT_GDS) \
	    --map $(KIT_LAYER_MAP) --out $@ 2>&1 | tee $(PNR_DIR)/gds_merge.log

# a layout with a cell that the restricted views do not hold must not stream
check-gds-merge-fault: $(SC_LEF)
	if $(KLAYOUT_PYTHON) scripts/gds_merge.py --def tests/faults/hold_unknown_cell.def --lef $(TECH_LEF) $(SC_LEF) \
	        --gds $(KIT_GDS) --map $(KIT_LAYER_MAP) --out $(BUILD)/gds_merge_fault.gds > $(BUILD)/gds_merge_fault.txt 2>&1; then \
	    cat $(BUILD)/gds_merge_fault.txt; echo "error: the merge streamed an unknown cell"; exit 1; \
	fi
	cat $(BUILD)/gds_merge_fault.txt
	grep -q "no LEF gives sg13g2_dlygate4sd3_1" $(BUILD)/gds_merge_fault.txt
	@echo "expected failure seen"

# picture of the units, SRAMs and pins, named after the layout run
LAYOUT_RUN ?= rt-14
layout_picture = $(PYTHON) scripts/layout_picture.py --def $(PNR_DIR)/8_eco.def --lef $(SC_LEF) $(MACRO_LEFS) \
	--run $(LAYOUT_RUN) --out

$(PNR_DIR)/layout.png: $(PNR_DIR)/8_eco.def $(SC_LEF) scripts/layout_picture.py
	$(layout_picture) 1600:$@

# the README's picture and its larger copy
.PHONY: picture
picture: $(PNR_DIR)/8_eco.def $(SC_LEF) scripts/layout_picture.py
	$(layout_picture) 480:doc/layout.png 1600:doc/layout_large.png

# clocks at both corners, one a session
CLOCK_DB ?= $(PNR_DIR)/8_eco.odb
CLOCK_SPEF ?= $(PNR_DIR)/8_eco.spef
clock_report = $(pnr_env) CLOCK_DB=$(1) SPEF=$(2) CORNER=$(3) CLOCK_REPORT=$(4) \
	$(router_run) -log $(4:.txt=.log) scripts/clock_report.tcl

check-clocks: $(CLOCK_DB) $(CLOCK_SPEF)
	mkdir -p $(PNR_DIR)/reports
	status=0; \
	for corner in slow fast; do \
	    $(call clock_report,$(CLOCK_DB),$(CLOCK_SPEF),$$corner,$(PNR_DIR)/reports/clocks_$$corner.txt) || status=1; \
	    cat $(PNR_DIR)/reports/clocks_$$corner.txt; \
	done; \
	exit $$status

# the database before the tree, whose macros have no early branch, must fail
check-clocks-fault: $(PNR_DIR)/4_place.odb
	mkdir -p $(PNR_DIR)/reports
	if $(call clock_report,$<,,slow,$(PNR_DIR)/reports/clocks_fault.txt); then \
	    cat $(PNR_DIR)/reports/clocks_fault.txt; echo "error: the clock report passed a database without a tree"; exit 1; \
	fi
	cat $(PNR_DIR)/reports/clocks_fault.txt
	grep -q "^FAIL .*A_CLK advance" $(PNR_DIR)/reports/clocks_fault.txt
	@echo "expected failure seen"

# hold buffers
HOLD_DEF ?= $(PNR_DIR)/8_eco.def
check-hold-buffers: $(HOLD_DEF) $(LAYOUT_LEFS)
	$(PYTHON) scripts/hold_buffers.py --lef $(LAYOUT_LEFS) --def $(HOLD_DEF)

# one input over the limit, and one whose hold buffer is a delay cell off the approved list
check-hold-buffers-fault: $(SC_LEF)
	@for case in "hold_over_limit:FAIL: hold buffers take" "hold_unknown_cell:which no LEF gives"; do \
	    input=tests/faults/$${case%%:*}.def; \
	    if output=$$($(PYTHON) scripts/hold_buffers.py --lef $(TECH_LEF) $(SC_LEF) --def $$input 2>&1); then \
	        echo "$$output"; echo "error: the check passed $$input"; exit 1; \
	    fi; \
	    echo "$$output"; \
	    grep -q "$${case#*:}" <<< "$$output" || { echo "error: $$input failed for another reason"; exit 1; }; \
	    echo "expected failure seen for $$input"; \
	done

# a report folder with one fault of each kind, and a pending list that holds two of them
check-flow-gate-fault:
	if $(flow_gate) --pending tests/faults/flow_gate/pending --require $(ROUTED_CHECKS) tests/faults/flow_gate \
	        > $(BUILD)/flow_gate_fault.txt; then \
	    cat $(BUILD)/flow_gate_fault.txt; echo "error: the flow gate passed the faulty reports"; exit 1; \
	fi
	cat $(BUILD)/flow_gate_fault.txt
	for item in slack:setup/func/slow constrained:unconstrained/u_seq macros:legal grid:unconnected \
	        routing:opens routing:rules/short "antenna:"; do \
	    grep -q "^FAIL .*$$item" $(BUILD)/flow_gate_fault.txt || { echo "error: $$item not reported"; exit 1; }; \
	done
	grep -q "^pending .*slack:hold/func/fast" $(BUILD)/flow_gate_fault.txt
	@echo "expected failure seen"

# the README's picture at its shown width and a large copy, both in 64 colours
.PHONY: doc-picture
doc-picture: $(PNR_DIR)/8_eco.def $(SC_LEF) scripts/layout_picture.py
	$(layout_picture) 480:doc/layout.png 1600:doc/layout_large.png

# hand-off views: GDS, LEF, netlist, the cell-list result, and Liberty, SPEF and SDC at both corners
# the SDC is written for each mode and corner, since its port budgets follow the clock tree at that corner
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CHECKS := $(HANDOFF_DIR)/checks
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift

# layout to hand off, as its path without the extension
# it is read as it stands and never rebuilt here, so a signed-off database is handed off unchanged
HANDOFF_LAYOUT ?= $(PNR_DIR)/8_eco
HANDOFF_DB ?= $(HANDOFF_LAYOUT).odb
HANDOFF_DEF ?= $(HANDOFF_LAYOUT).def
HANDOFF_NETLIST ?= $(HANDOFF_LAYOUT).v
HANDOFF_SPEF ?= $(HANDOFF_LAYOUT).spef
HANDOFF_GDS ?= $(dir $(HANDOFF_LAYOUT))pjd.gds
HANDOFF_LAYOUT_FILES = $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_GDS)

# capacitance of each corner against the nominal extraction, maximum RC at slow and minimum RC at fast
HANDOFF_CAP_SCALE := slow=1.12 fast=0.88

handoff_run = $(pnr_env) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_DB) $(1) $(router_run) -log $(2).log $(3)
handoff_spef = $$(echo $(HANDOFF_DIR)/pjd_$(1)_*.spef)
check_handoff_lef = $(PYTHON) scripts/check_handoff_lef.py --def $(HANDOFF_DEF) --views $(LAYOUT_LEFS) --lef

.PHONY: handoff check-handoff check-handoff-fault

# parasitics first, since the constraints and models of each corner are written on its own SPEF
# the constraints script reads 8_eco.odb and 8_eco.spef from PNR_DIR, so it is given a folder of links to the
# layout's database and the corner's SPEF under those names
handoff: flow/handoff_spef.tcl flow/handoff.tcl scripts/handoff_sdc.tcl scripts/check_cells.py $(APPROVED)
	for file in $(HANDOFF_LAYOUT_FILES); do \
	    [ -s $$file ] || { echo "error: $$file of the layout to hand off is missing"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/work
	echo $(HANDOFF_LAYOUT_FILES) > $(HANDOFF_DIR)/work/layout.txt
	$(call handoff_run,CAP_SCALE="$(subst =, ,$(HANDOFF_CAP_SCALE))",$(HANDOFF_DIR)/work/spef,flow/handoff_spef.tcl)
	for corner in $(HANDOFF_CORNERS); do \
	    links=$(HANDOFF_DIR)/work/layout_$$corner; \
	    spef=$(call handoff_spef,$${corner}); \
	    mkdir -p $$links; \
	    ln -s $(abspath $(HANDOFF_DB)) $$links/8_eco.odb; \
	    ln -s ../../$${spef##*/} $$links/8_eco.spef; \
	    for mode in $(HANDOFF_MODES); do \
	        $(call handoff_run,PNR_DIR=$$links CORNER=$$corner MODE=$$mode SDC_FILE=constraints/pjd_$$mode.sdc, \
	            $(HANDOFF_DIR)/work/sdc_$${mode}_$$corner,scripts/handoff_sdc.tcl) || exit 1; \
	    done; \
	    $(call handoff_run,CORNER=$$corner,$(HANDOFF_DIR)/work/views_$$corner,flow/handoff.tcl) || exit 1; \
	done
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/pjd.gds
	cp $(HANDOFF_NETLIST) $(HANDOFF_DIR)/pjd.v
	$(PYTHON) scripts/check_cells.py --approved $(APPROVED) $(HANDOFF_DEF) | tee $(HANDOFF_DIR)/cell_list_check.txt
	cd $(HANDOFF_DIR) && sha256sum pjd.* pjd_*.lib pjd_*.spef pjd_*.sdc cell_list_check.txt > manifest.txt

# each view read back as integration reads it, each corner on its own SPEF
handoff_timing = $(call handoff_run,CORNER=$(1) HANDOFF_JOB=$(2) FIGURES=$(HANDOFF_CHECKS)/$(3).tsv $(4),$(HANDOFF_CHECKS)/$(3), \
	scripts/handoff_timing.tcl)

# the clock report's limits are the tree's targets on the flow's extraction, which check-clocks judges, so a
# limit missed on a corner's SPEF is only noted here and the report serves for its figures
check-handoff: $(HANDOFF_DIR)/manifest.txt scripts/check_handoff_lef.py scripts/check_handoff_spef.py \
		scripts/check_handoff_timing.py scripts/handoff_timing.tcl scripts/clock_report.tcl
	echo $(HANDOFF_LAYOUT_FILES) | cmp -s - $(HANDOFF_DIR)/work/layout.txt || \
	    { echo "error: the views were written from $$(cat $(HANDOFF_DIR)/work/layout.txt)"; exit 1; }
	rm -rf $(HANDOFF_CHECKS)
	mkdir -p $(HANDOFF_CHECKS)
	cd $(HANDOFF_DIR) && sha256sum --check --quiet manifest.txt
	status=0; \
	$(check_handoff_lef) $(HANDOFF_DIR)/pjd.lef | tee $(HANDOFF_CHECKS)/lef.txt || status=1; \
	$(PYTHON) scripts/check_handoff_spef.py --spef $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(call handoff_spef,$(corner))) \
	    --scale $(HANDOFF_CAP_SCALE) --layout $(HANDOFF_SPEF) | tee $(HANDOFF_CHECKS)/spef.txt || status=1; \
	for corner in $(HANDOFF_CORNERS); do \
	    for mode in $(HANDOFF_MODES); do \
	        for constraints in original delivered; do \
	            $(call handoff_timing,$$corner,block,block_$${mode}_$${corner}_$$constraints, \
	                MODE=$$mode CONSTRAINTS=$$constraints SDC_FILE=constraints/pjd_$$mode.sdc) || status=1; \
	        done; \
	    done; \
	    for job in model drivers clocks netlist; do \
	        $(call handoff_timing,$$corner,$$job,$${job}_$$corner) || status=1; \
	    done; \
	    $(call clock_report,$(HANDOFF_DB),$(call handoff_spef,$${corner}),$$corner,$(HANDOFF_CHECKS)/clocks_$$corner.txt) || \
	        grep -q "clock report: [0-9]* limits missed at $$corner" $(HANDOFF_CHECKS)/clocks_$$corner.log || status=1; \
	done; \
	$(PYTHON) scripts/check_cells.py --approved $(APPROVED) $(HANDOFF_DIR)/pjd.v > $(HANDOFF_CHECKS)/cells_netlist.txt || status=1; \
	$(PYTHON) scripts/check_handoff_timing.py --handoff $(HANDOFF_DIR) --checks $(HANDOFF_CHECKS) \
	    --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) | tee $(HANDOFF_CHECKS)/timing.txt || status=1; \
	exit $$status

# copies of the delivered abstract with one fault each must fail
HANDOFF_LEF_FAULTS := pin_edge:"FAIL  pin edge" top_metal2:"FAIL  free TopMetal2" \
	metal5_half:"FAIL  obstruction Metal5" supply_shape:"FAIL  supply VSS"

# and so must the delivered SPEFs, cut after their first nets, with the slow one at nominal capacitance or with
# one capacitance of the fast one changed
HANDOFF_SPEF_FAULTS := nominal:"FAIL  units slow" edited:"FAIL  corners fast slow"

check-handoff-fault: $(HANDOFF_DIR)/pjd.lef $(HANDOFF_DIR)/manifest.txt tests/handoff/bad_lef.py \
		scripts/check_handoff_lef.py scripts/check_handoff_spef.py
	rm -rf $(HANDOFF_CHECKS)/faults
	mkdir -p $(HANDOFF_CHECKS)/faults
	$(PYTHON) tests/handoff/bad_lef.py --lef $(HANDOFF_DIR)/pjd.lef --out $(HANDOFF_CHECKS)/faults
	@for case in $(HANDOFF_LEF_FAULTS); do \
	    input=$(HANDOFF_CHECKS)/faults/$${case%%:*}.lef; \
	    if $(check_handoff_lef) $$input > $${input%.lef}.txt 2>&1; then \
	        cat $${input%.lef}.txt; echo "error: the check passed $$input"; exit 1; \
	    fi; \
	    grep FAIL $${input%.lef}.txt; \
	    grep -q "$${case#*:}" $${input%.lef}.txt || { echo "error: $$input failed for another reason"; exit 1; }; \
	    echo "expected failure seen for $$input"; \
	done
	faults=$(HANDOFF_CHECKS)/faults; \
	lines=$$(( $$(grep -n -m 1 '^\*D_NET' $(call handoff_spef,slow) | cut -d : -f 1) + 5000 )); \
	head -n $$lines $(call handoff_spef,slow) > $$faults/edited_slow.spef; \
	head -n $$lines $(call handoff_spef,fast) > $$faults/nominal_fast.spef; \
	sed 's/^\*C_UNIT .*/*C_UNIT 1 PF/' $$faults/edited_slow.spef > $$faults/nominal_slow.spef; \
	sed '0,/^1 \(\S*\) \S*$$/s//1 \1 1/' $$faults/nominal_fast.spef > $$faults/edited_fast.spef
	@for case in $(HANDOFF_SPEF_FAULTS); do \
	    input=$(HANDOFF_CHECKS)/faults/$${case%%:*}; \
	    if $(PYTHON) scripts/check_handoff_spef.py --spef slow=$${input}_slow.spef fast=$${input}_fast.spef \
	            --scale $(HANDOFF_CAP_SCALE) > $$input.txt 2>&1; then \
	        cat $$input.txt; echo "error: the check passed $${input}_*.spef"; exit 1; \
	    fi; \
	    grep FAIL $$input.txt; \
	    grep -q "$${case#*:}" $$input.txt || { echo "error: $${input}_*.spef failed for another reason"; exit 1; }; \
	    echo "expected failure seen for $${input}_*.spef"; \
	done

# phase between ctl_clk and core_clk that the crossing tolerates, in both modes at both corners
clock_phase = $(pnr_env) SDC_FILE=constraints/pjd_$(1).sdc CLOCK_DB=$(CLOCK_DB) SPEF=$(CLOCK_SPEF) CORNER=$(2) \
	PHASE_REPORT=$(3) $(router_run) -log $(3:.txt=.log) scripts/clock_phase.tcl

.PHONY: clock-phase
clock-phase: $(CLOCK_DB) $(CLOCK_SPEF)
	mkdir -p $(PNR_DIR)/reports
	for mode in func shift; do \
	    for corner in slow fast; do \
	        $(call clock_phase,$$mode,$$corner,$(PNR_DIR)/reports/phase_$${mode}_$$corner.txt); \
	        cat $(PNR_DIR)/reports/phase_$${mode}_$$corner.txt; \
	    done; \
	done
