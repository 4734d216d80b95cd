CHECKS_DIR := $(BUILD)/checks
EQ_DIR := $(BUILD)/eq
FAULT_DIR := $(CHECKS_DIR)/faults
check_env = SIMULATOR="$(sim_run)" PDK_ROOT=$(PDK_ROOT)

# latest layout
# stages in flow order; where the flow writes no netlist for a stage, one is written here from its DEF
LAYOUT_STAGES := 1_floorplan 4_place 6_route final 8_eco
LAYOUT_DEF ?= $(lastword $(wildcard $(LAYOUT_STAGES:%=$(PNR_DIR)/%.def)))
LAYOUT_NETLIST ?= $(if $(LAYOUT_DEF),$(or $(wildcard $(LAYOUT_DEF:.def=.v)),$(CHECKS_DIR)/$(notdir $(LAYOUT_DEF:.def=.v))))
PLACED_DEF := $(PNR_DIR)/4_place.def
# the placement log holds the stitching report, one line a chain
SCAN_REPORT ?= $(PNR_DIR)/4_place.log

$(CHECKS_DIR)/%.v: $(PNR_DIR)/%.def scripts/layout_netlist.tcl $(SC_LEF)
	mkdir -p $(@D)
	DEF_FILE=$< NETLIST_FILE=$@ TECH_LEF=$(TECH_LEF) CELL_LEF=$(SC_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	    $(router_run) -log $(@:.v=.log) scripts/layout_netlist.tcl

no_layout = test -n "$(LAYOUT_DEF)" || { echo "error: no layout DEF in $(PNR_DIR)"; exit 1; }

# x check
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
# --stitched for a netlist whose scan chains are stitched
XCHECK_FLAGS ?=
# a flop that holds its own value while the bench is idle, so an open reset leaves it x
XCHECK_FAULT_REGISTER ?= u_regs.bvalid_q

.PHONY: xcheck xcheck-rtl xcheck-fault
xcheck: $(XCHECK_NETLIST)
	$(check_env) scripts/xcheck --out $(CHECKS_DIR)/xcheck $(XCHECK_FLAGS) $(XCHECK_NETLIST)

xcheck-rtl:
	$(check_env) scripts/xcheck --out $(CHECKS_DIR)/xcheck_rtl

xcheck-fault: $(XCHECK_NETLIST)
	mkdir -p $(FAULT_DIR)
	$(PYTHON) tests/xcheck/cut_reset.py --register '$(XCHECK_FAULT_REGISTER)' $< $(FAULT_DIR)/open_reset.v
	if $(check_env) scripts/xcheck --out $(FAULT_DIR)/xcheck $(XCHECK_FLAGS) $(FAULT_DIR)/open_reset.v > $(FAULT_DIR)/xcheck.txt; then \
	    cat $(FAULT_DIR)/xcheck.txt; echo "error: the x check passed a flop with an open reset"; exit 1; \
	fi
	cat $(FAULT_DIR)/xcheck.txt
	grep -Eq ' is [01]*[xXzZ]' $(FAULT_DIR)/xcheck.txt
	@echo "expected failure seen"

# scan shift
.PHONY: scan-shift scan-shift-fault
scan-shift: $(LAYOUT_NETLIST)
	@$(no_layout)
	$(check_env) scripts/scan_shift --out $(CHECKS_DIR)/scan_shift --report $(SCAN_REPORT) $(LAYOUT_NETLIST)

scan-shift-fault: $(LAYOUT_NETLIST)
	@$(no_layout)
	mkdir -p $(FAULT_DIR)
	$(PYTHON) tests/scan_shift/break_link.py $(LAYOUT_NETLIST) $(FAULT_DIR)/broken_link.v
	if $(check_env) scripts/scan_shift --out $(FAULT_DIR)/scan_shift --report $(SCAN_REPORT) \
	    $(FAULT_DIR)/broken_link.v > $(FAULT_DIR)/scan_shift.txt; then \
	    cat $(FAULT_DIR)/scan_shift.txt; echo "error: the scan shift passed a broken chain"; exit 1; \
	fi
	cat $(FAULT_DIR)/scan_shift.txt
	grep -Eq '^chain [0-9]+: cycle [0-9]+ gave' $(FAULT_DIR)/scan_shift.txt
	@echo "expected failure seen"

# equivalence with the rtl, in two proofs: the placed netlist (scan stitched) against the RTL, and
# the last netlist of the flow against the placed one, register by register; after placement the
# flow adds buffers, resizes, copies the SRAMs' clock gate and adds diodes, but keeps every register
EQUIV_NETLIST ?= $(or $(LAYOUT_NETLIST),$(SYNTH_NETLIST))
EQUIV_PLACED ?= $(CHECKS_DIR)/4_place.v
EQUIV_BUDGET ?= 3600
# a gate in the register block, whose change a few bus cycles bring out; a gate deep in the
# decoder can leave the proof without an answer instead
EQUIV_FAULT_REGISTER ?= u_regs.
EQUIV_THREADS ?= 4
equiv_check = $(PYTHON) tools/equiv.py --work $(EQ_DIR)/$(1) --budget $(EQUIV_BUDGET) --threads $(EQUIV_THREADS) \
	--hints $(SYNTH_DIR)/stages --lib-dir $(LIB_DIR) --netlist $(2)
equiv_paired = $(PYTHON) tools/equiv.py --work $(EQ_DIR)/$(1) --budget $(EQUIV_BUDGET) --threads $(EQUIV_THREADS) \
	--lib-dir $(LIB_DIR) --golden-netlist $(EQUIV_PLACED) --netlist $(2)
# both proofs where the netlist comes after placement, the first alone where it is the placed one
equiv_chain = $(call equiv_check,$(1)_placed,$(EQUIV_PLACED)) && \
	$(call equiv_paired,$(1)_last,$(2))

.PHONY: equiv equiv-fault
equiv: $(EQUIV_NETLIST) $(EQUIV_PLACED) $(LIB_VIEWS)
	$(call equiv_chain,proof,$<)

# the swapped gate stands in the last netlist, so the second proof has to find it; a difference ends
# that proof as not equivalent, or as no answer where the copied SRAM clock gate is then left without
# a partner: either way the swapped gate's register has to be named as differing
equiv-fault: $(EQUIV_NETLIST) $(EQUIV_PLACED) $(LIB_VIEWS)
	mkdir -p $(FAULT_DIR)
	$(PYTHON) tests/equiv/swap_gate.py --register '$(EQUIV_FAULT_REGISTER)' $< $(FAULT_DIR)/swapped_gate.v
	if $(call equiv_paired,fault,$(FAULT_DIR)/swapped_gate.v) > $(FAULT_DIR)/equiv.txt; then \
	    cat $(FAULT_DIR)/equiv.txt; echo "error: equivalence passed a swapped gate"; exit 1; \
	fi
	cat $(FAULT_DIR)/equiv.txt
	grep -Eq 'NOT.EQUIVALENT|points that differ.*$(EQUIV_FAULT_REGISTER)' $(FAULT_DIR)/equiv.txt
	@echo "expected failure seen"

# every own check on its bad input, one at a time
.PHONY: checks-fault
checks-fault:
	$(MAKE) xcheck-fault
	$(MAKE) scan-shift-fault
	$(MAKE) equiv-fault

.PHONY: check-cells-layout
check-cells-layout:
	@$(no_layout)
	$(MAKE) check-cells CHECK_CELLS_INPUT=$(LAYOUT_DEF)

# continuous integration
# steps run side by side where their inputs allow, on about 15 cores: the sign-off front end takes 4
# throughout, beside synthesis (8, for two minutes) and the model tests, then beside the router (4),
# the early sign-off (2) and checks of 2 cores each
CI_DIR := $(BUILD)/ci
CI_FRONT_END_JOBS ?= 4
CI_EARLY_JOBS ?= 2
CI_CHECK_CPUS ?= 2

.PHONY: ci
ci:
	@CI_DIR=$(CI_DIR) FRONT_END_JOBS=$(CI_FRONT_END_JOBS) EARLY_JOBS=$(CI_EARLY_JOBS) CHECK_CPUS=$(CI_CHECK_CPUS) \
	    PLACED_DEF=$(PLACED_DEF) PYTHON=$(PYTHON) scripts/ci_steps.sh

# the two proofs of equiv apart, so that the first can start once placement is done
.PHONY: equiv-placed equiv-last layout-netlists
equiv-placed: $(EQUIV_PLACED) $(LIB_VIEWS)
	$(call equiv_check,proof_placed,$(EQUIV_PLACED))

equiv-last: $(EQUIV_NETLIST) $(EQUIV_PLACED) $(LIB_VIEWS)
	$(call equiv_paired,proof_last,$<)

# built once, before the checks that read them start side by side
layout-netlists: $(LAYOUT_NETLIST) $(EQUIV_PLACED)
	@$(no_layout)

# full sign-off
# starts from a clean flow, and can run in the background: make signoff > build/signoff.log 2>&1 &
# the own checks run even where sign-off fails, and the target fails if any of them did
# a plain run writes its figures to runs/signoff.csv (--record)
# steps run one after another in fresh make calls, so that each sees the files of the one before
# the stages after placement join once their rules are part of the build
BACK_END_RULES = $(filter flow/flow_back.mk,$(MAKEFILE_LIST))
define newline


endef
SIGNOFF_FLOW ?= lib synth floorplan place $(if $(BACK_END_RULES),cts route finish eco gds)
# a whole run of this size holds about 17 GB itself, so its jobs are kept few
SIGNOFF_JOBS ?= 6
SIGNOFF_CHECKS := check-floorplan check-cells-layout check-clocks check-hold-buffers xcheck scan-shift equiv
# each own check once more on its bad input
SIGNOFF_FAULTS := check-cells-fault check-floorplan-fault check-clocks-fault check-hold-buffers-fault \
	check-flow-gate-fault check-gds-merge-fault xcheck-fault scan-shift-fault equiv-fault
# a release runs at the release bars (make signoff SIGNOFF_RELEASE=1) and compares its figures with
# runs/signoff.csv, which the command then refuses to rewrite, so the record comes from a plain run
SIGNOFF_ARGS := $(if $(SIGNOFF_RELEASE),--release,--record)

.PHONY: signoff
signoff:
	rm -rf $(LIB_DIR) $(PNR_DIR) $(CHECKS_DIR) $(EQ_DIR) $(SYNTH_DIR)/stages
	rm -f $(SYNTH_DIR)/*.*
	$(foreach step,$(SIGNOFF_FLOW),$(MAKE) $(step)$(newline))
	status=0; \
	signoff run signoff/pjd.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) < /dev/null || status=1; \
	for check in $(SIGNOFF_CHECKS) $(SIGNOFF_FAULTS); do \
	    $(MAKE) $$check || { echo "error: $$check failed"; status=1; }; \
	done; \
	exit $$status
