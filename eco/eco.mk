# release 1.1: the read bound, made as a functional ECO on the routed database of release 1.0
# the patches are applied to a copy, so that rtl/ and tb/ still build release 1.0
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_DESIGN := eco/design.json

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied.txt

$(ECO_SRC)/applied.txt: $(wildcard rtl/*.sv tb/*.sv tb/unit/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    if [ -s $$patch ]; then patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; fi; \
	done
	sha256sum $(ECO_PATCHES) > $@

# synthesis of the patched copy, with the script and settings of release 1.0
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_FILES := $(addprefix $(ECO_SRC)/,$(SYNTH_FILES))

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DIR)/check_cells.txt

$(ECO_NETLIST): SYNTH_DIR := $(ECO_SYNTH_DIR)
$(ECO_NETLIST): SYNTH_FILES := $(ECO_FILES)
$(ECO_NETLIST): $(ECO_SRC)/applied.txt $(SYNTH_SDC) $(LIB_VIEWS) $(SYNTH_SCRIPT)
	mkdir -p $(ECO_SYNTH_DIR)
	$(synth_run)

$(ECO_SYNTH_DIR)/check_cells.txt: $(ECO_NETLIST) $(APPROVED) scripts/check_cells.py
	$(PYTHON) scripts/check_cells.py --approved $(APPROVED) $< | tee $@

# patched bench, through the bench targets
# it is built in a folder of its own, because a release 1.0 binary newer than the copy would be taken as up to date
eco_bench = TB_BUILD=$(TB_BUILD)/eco BENCH_FILES=$(ECO_SRC)/tb/pjd_tb.sv BENCH_INCLUDES=$(ECO_SRC)/tb \
	BENCH_RTL="$(ECO_FILES)"

.PHONY: eco-bench eco-bench-verilator eco-bench-lint
eco-bench eco-bench-verilator eco-bench-lint: eco-%: $(ECO_SRC)/applied.txt
	$(MAKE) $* $(eco_bench)

# cones of the changed registers, as edits of release 1.0's routed database
# the patch changes the request logic of every lane's fetch unit and adds its count of beats left
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_CHANGES := 'reg:u_lane_gen\[\d\]\.u_lane\.u_fetch\.(req_q|len_q\[\d\]|urgent_q|stale_q):D' \
	'reg:u_lane_gen\[\d\]\.u_lane\.u_fetch\.left_q\[\d+\]:(D|CLK|RESET_B)'
ECO_LIBERTY := $(LIB_SLOW) $(MACRO_LIBS_SLOW)
SCAN_SWAP := sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
	sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2

ECO_ADDED := 'eco_*' '*u_fetch.left_q*' '*u_decode.extra_q*'
ECO_FROZEN := signoff/pjd_eco.frozen.toml

# a root or inner net counts as equal only where SAT sweeping proves it within 10,000 conflicts a node,
# a fifth of the limit that sign-off's equivalence check spends; sign-off still left 34 inputs that this proves equal undecided (so-13)
ECO_CONFLICTS := 10000
# the 65 decoder inputs that no proof settles keep the release's logic: rebuilt from the patched
# synthesis (ECO_UNDECIDED=rebuild, runs eco-8 and eco-9) they missed setup at slow by 2.2 to 3.9 ns
ECO_UNDECIDED ?= keep
eco_cones = $(PYTHON) eco/cones.py --release $(SYNTH_NETLIST) --patched $(ECO_NETLIST) --liberty $(ECO_LIBERTY) \
	--macro $(MACROS) --scan-swap $(SCAN_SWAP) --expect $(ECO_CHANGES) --conflicts $(ECO_CONFLICTS) \
	--undecided $(ECO_UNDECIDED)

# the edits are derived again unless ECO_EDITS_FROM=committed, which takes the copy in eco/edits while the
# content of everything that they were derived from is unchanged; the derivation takes about ten minutes,
# most of it in SAT sweeping, which would otherwise hold up CI
ECO_EDITS_FROM ?= derive
ECO_EDITS_DIR := eco/edits
ECO_EDITS_INPUTS := $(SYNTH_NETLIST) $(ECO_NETLIST) $(PNR_DIR)/8_eco.v eco/cones.py eco/prove.py $(ECO_LIBERTY) \
	tests/requirements.txt
eco_edits_inputs = { echo "$(subst ",',$(eco_cones)) --added $(subst ",',$(ECO_ADDED))"; \
	sha256sum $(ECO_EDITS_INPUTS) $$(command -v yosys-abc); }

$(ECO_PNR_DIR)/edits.tcl $(ECO_PNR_DIR)/cones.txt $(ECO_PNR_DIR)/frozen.toml $(ECO_PNR_DIR)/inputs.txt &: \
		$(SYNTH_NETLIST) $(ECO_NETLIST) $(PNR_DIR)/8_eco.v eco/cones.py eco/prove.py $(LIB_VIEWS)
	mkdir -p $(ECO_PNR_DIR)
	$(eco_edits_inputs) > $(ECO_PNR_DIR)/inputs.txt
ifeq ($(ECO_EDITS_FROM),committed)
	cmp $(ECO_PNR_DIR)/inputs.txt $(ECO_EDITS_DIR)/inputs.txt || \
	    { echo "error: the edits in $(ECO_EDITS_DIR) were derived from other inputs; make eco-edits derives them again"; exit 1; }
	gzip -dc $(ECO_EDITS_DIR)/edits.tcl.gz > $(ECO_PNR_DIR)/edits.tcl
	cp $(ECO_EDITS_DIR)/cones.txt $(ECO_PNR_DIR)/cones.txt
	cp $(ECO_FROZEN) $(ECO_PNR_DIR)/frozen.toml
else
	$(eco_cones) --layout $(PNR_DIR)/8_eco.v --added $(ECO_ADDED) --tcl $(ECO_PNR_DIR)/edits.tcl \
	    --report $(ECO_PNR_DIR)/cones.txt --frozen $(ECO_PNR_DIR)/frozen.toml --work $(ECO_PNR_DIR)/sweep
endif

# the committed copy has to be the edits as derived now; a stale copy stops the stage
$(ECO_PNR_DIR)/edits.ok: $(ECO_PNR_DIR)/edits.tcl $(wildcard $(ECO_EDITS_DIR)/*)
	gzip -dc $(ECO_EDITS_DIR)/edits.tcl.gz | cmp - $(ECO_PNR_DIR)/edits.tcl && \
	    cmp $(ECO_EDITS_DIR)/cones.txt $(ECO_PNR_DIR)/cones.txt && cmp $(ECO_EDITS_DIR)/inputs.txt $(ECO_PNR_DIR)/inputs.txt || \
	    { echo "error: $(ECO_EDITS_DIR) differs from the edits derived now; make eco-edits refreshes it"; exit 1; }
	touch $@

# the frozen table's exceptions are generated with the edits and committed; a stale copy stops the stage
$(ECO_PNR_DIR)/frozen.ok: $(ECO_PNR_DIR)/edits.tcl $(ECO_FROZEN)
	cmp $(ECO_PNR_DIR)/frozen.toml $(ECO_FROZEN) || \
	    { echo "error: $(ECO_FROZEN) differs from $(ECO_PNR_DIR)/frozen.toml, which the edits come with"; exit 1; }
	touch $@

# the committed copy, refreshed from a derivation
.PHONY: eco-edits
eco-edits:
	$(MAKE) $(ECO_PNR_DIR)/edits.tcl ECO_EDITS_FROM=derive
	mkdir -p $(ECO_EDITS_DIR)
	gzip -n -9 -c $(ECO_PNR_DIR)/edits.tcl > $(ECO_EDITS_DIR)/edits.tcl.gz
	cp $(ECO_PNR_DIR)/cones.txt $(ECO_PNR_DIR)/inputs.txt $(ECO_EDITS_DIR)/
	$(MAKE) $(ECO_PNR_DIR)/edits.ok $(ECO_PNR_DIR)/frozen.ok

# a committed copy whose inputs changed must not be taken
.PHONY: eco-edits-fault
eco-edits-fault: $(ECO_PNR_DIR)/inputs.txt
	rm -rf $(ECO_CHECKS_DIR)/faults/edits
	mkdir -p $(ECO_CHECKS_DIR)/faults/edits/copy
	cp $(ECO_EDITS_DIR)/* $(ECO_CHECKS_DIR)/faults/edits/copy/
	sed -i '/eco\/prove.py$$/s/^[0-9a-f]/x/' $(ECO_CHECKS_DIR)/faults/edits/copy/inputs.txt
	if $(MAKE) $(ECO_CHECKS_DIR)/faults/edits/edits.tcl ECO_EDITS_FROM=committed ECO_EDITS_DIR=$(ECO_CHECKS_DIR)/faults/edits/copy \
	        ECO_PNR_DIR=$(ECO_CHECKS_DIR)/faults/edits > $(ECO_CHECKS_DIR)/faults/edits.txt 2>&1; then \
	    cat $(ECO_CHECKS_DIR)/faults/edits.txt; echo "error: the committed edits were taken for changed inputs"; exit 1; \
	fi
	cat $(ECO_CHECKS_DIR)/faults/edits.txt
	grep -q 'were derived from other inputs' $(ECO_CHECKS_DIR)/faults/edits.txt
	@echo "expected failure seen"

# the stage itself, on a copy of the routed database, timed at each corner on the hand-off's extraction
ECO_CORNER_SCRIPTS := eco/corner_parasitics.tcl flow/handoff_spef.tcl flow/flow_back.mk
.PHONY: eco-edit eco-layout
eco-edit: $(ECO_PNR_DIR)/eco_edit.def
eco-layout: $(ECO_PNR_DIR)/reports/eco/gate.txt

$(ECO_PNR_DIR)/eco_edit.odb $(ECO_PNR_DIR)/eco_edit.def &: $(PNR_DIR)/8_eco.odb $(PNR_DIR)/8_eco.spef \
		$(ECO_PNR_DIR)/edits.tcl $(ECO_PNR_DIR)/edits.ok $(ECO_PNR_DIR)/frozen.ok eco/edit.tcl $(ECO_CORNER_SCRIPTS) $(BACK_SCRIPTS)
	$(pnr_env) RELEASE_DIR=$(PNR_DIR) ECO_PNR_DIR=$(ECO_PNR_DIR) $(router_run) -log $(ECO_PNR_DIR)/eco_edit.log eco/edit.tcl

$(ECO_PNR_DIR)/eco.odb $(ECO_PNR_DIR)/eco.def $(ECO_PNR_DIR)/eco.v $(ECO_PNR_DIR)/eco.spef &: \
		$(ECO_PNR_DIR)/eco_edit.odb eco/route.tcl eco/close.tcl $(ECO_CORNER_SCRIPTS) $(BACK_SCRIPTS)
	$(pnr_env) RELEASE_DIR=$(PNR_DIR) ECO_PNR_DIR=$(ECO_PNR_DIR) $(router_run) -log $(ECO_PNR_DIR)/eco.log eco/route.tcl

# the stage's own timing reads the kit's cell views on the hand-off's extraction, and sign-off its own, so
# the gate's rows take a name of their own, which sign-off leaves to the project
$(ECO_PNR_DIR)/reports/eco/gate.txt: $(ECO_PNR_DIR)/eco.odb scripts/flow_gate.py $(PENDING)
	$(PYTHON) scripts/flow_gate.py --name eco --pending $(PENDING_FILE) --require $(ROUTED_CHECKS) $(@D) | tee $@

$(ECO_PNR_DIR)/pjd.gds: $(ECO_PNR_DIR)/eco.def $(ECO_PNR_DIR)/reports/eco/gate.txt scripts/gds_merge.py
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $< --lef $(LAYOUT_LEFS) --gds $(KIT_GDS) \
	    --map $(KIT_LAYER_MAP) --out $@ 2>&1 | tee $(ECO_PNR_DIR)/gds_merge.log

.PHONY: eco-gds
eco-gds: $(ECO_PNR_DIR)/pjd.gds

# own checks on the ECO database, with the variables that point them at it
ECO_CHECKS_DIR := $(ECO_DIR)/checks
eco_checks = FLOORPLAN_DEF=$(ECO_PNR_DIR)/eco.def FLOORPLAN_FLAGS=--routed LAYOUT_DEF=$(ECO_PNR_DIR)/eco.def \
	LAYOUT_NETLIST=$(ECO_PNR_DIR)/eco.v CLOCK_DB=$(ECO_PNR_DIR)/eco.odb CLOCK_SPEF=$(ECO_PNR_DIR)/eco.spef \
	HOLD_DEF=$(ECO_PNR_DIR)/eco.def SCAN_REPORT=$(ECO_PNR_DIR)/eco_edit.log XCHECK_NETLIST=$(ECO_PNR_DIR)/eco.v XCHECK_FLAGS=--stitched \
	CHECKS_DIR=$(ECO_CHECKS_DIR)
ECO_OWN_CHECKS := check-floorplan check-cells-layout check-clocks check-hold-buffers xcheck scan-shift eco-equiv
ECO_OWN_FAULTS := check-cells-fault check-floorplan-fault check-clocks-fault check-hold-buffers-fault \
	check-flow-gate-fault check-gds-merge-fault xcheck-fault scan-shift-fault eco-equiv-fault eco-edits-fault

.PHONY: eco-checks eco-checks-fault
eco-checks:
	status=0; \
	for check in $(ECO_OWN_CHECKS); do $(MAKE) $$check $(eco_checks) || { echo "error: $$check failed"; status=1; }; done; \
	exit $$status

eco-checks-fault:
	status=0; \
	for check in $(ECO_OWN_FAULTS); do $(MAKE) $$check $(eco_checks) || { echo "error: $$check failed"; status=1; }; done; \
	exit $$status

# the ECO's netlist against the patched RTL, in two proofs as for release 1.0: the edits applied to
# release 1.0's placed netlist against the patched RTL, guided by release 1.0's synthesis, whose logic
# that netlist keeps (with the patched synthesis's stages as well the proof found no answer in an hour),
# and the ECO's routed netlist against that netlist, register by register
ECO_PLACED := $(ECO_CHECKS_DIR)/eco_placed.v
eco_equiv = $(PYTHON) tools/equiv.py --design $(ECO_DESIGN) --config signoff/pjd_eco.toml --budget $(EQUIV_BUDGET) \
	--threads $(EQUIV_THREADS) --lib-dir $(LIB_DIR)

$(ECO_PLACED): $(SYNTH_NETLIST) $(ECO_NETLIST) $(EQUIV_PLACED) eco/cones.py eco/prove.py $(LIB_VIEWS)
	mkdir -p $(@D)
	$(eco_cones) --layout $(EQUIV_PLACED) --tcl $(@D)/placed_edits.tcl --report $(@D)/placed_cones.txt \
	    --work $(@D)/sweep --netlist-out $@

.PHONY: eco-equiv eco-equiv-fault
eco-equiv: $(ECO_PLACED) $(ECO_PNR_DIR)/eco.v $(LIB_VIEWS)
	$(eco_equiv) --work $(EQ_DIR)/eco_placed --hints $(SYNTH_DIR)/stages --netlist $(ECO_PLACED)
	$(eco_equiv) --work $(EQ_DIR)/eco_layout --golden-netlist $(ECO_PLACED) --netlist $(ECO_PNR_DIR)/eco.v

# a swapped gate in the ECO's netlist must be named by the second proof
eco-equiv-fault: $(ECO_PLACED) $(ECO_PNR_DIR)/eco.v $(LIB_VIEWS)
	mkdir -p $(ECO_CHECKS_DIR)/faults
	$(PYTHON) tests/equiv/swap_gate.py --register '$(EQUIV_FAULT_REGISTER)' $(ECO_PNR_DIR)/eco.v $(ECO_CHECKS_DIR)/faults/swapped_gate.v
	if $(eco_equiv) --work $(EQ_DIR)/eco_fault --golden-netlist $(ECO_PLACED) \
	        --netlist $(ECO_CHECKS_DIR)/faults/swapped_gate.v > $(ECO_CHECKS_DIR)/faults/equiv.txt; then \
	    cat $(ECO_CHECKS_DIR)/faults/equiv.txt; echo "error: equivalence passed a swapped gate"; exit 1; \
	fi
	cat $(ECO_CHECKS_DIR)/faults/equiv.txt
	grep -Eq 'NOT.EQUIVALENT|points that differ.*$(EQUIV_FAULT_REGISTER)' $(ECO_CHECKS_DIR)/faults/equiv.txt
	@echo "expected failure seen"

# full sign-off of release 1.1: release 1.0's database rebuilt from a clean build, the ECO applied, the
# command run on the ECO's configuration, then every own check on the ECO database and on its bad input
.PHONY: signoff
signoff:
	rm -rf $(LIB_DIR) $(PNR_DIR) $(CHECKS_DIR) $(EQ_DIR) $(SYNTH_DIR)/stages $(ECO_DIR)
	rm -f $(SYNTH_DIR)/*.*
	$(foreach step,$(SIGNOFF_FLOW),$(MAKE) $(step)$(newline))
	$(MAKE) eco-src eco-synth eco-layout eco-gds
	status=0; \
	signoff run signoff/pjd_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) < /dev/null || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) eco-checks-fault || status=1; \
	exit $$status

# the README's picture, drawn from the ECO's routed DEF
ECO_RUN ?= eco-10
.PHONY: eco-picture
eco-picture: $(ECO_PNR_DIR)/eco.def $(SC_LEF) scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py --def $< --lef $(SC_LEF) $(MACRO_LEFS) --run $(ECO_RUN) \
	    --out 480:doc/layout.png 1600:doc/layout_large.png
