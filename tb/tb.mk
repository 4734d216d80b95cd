TB_BUILD := build/tb
BENCH_TOP := pjd_tb
BENCH_FILES := tb/pjd_tb.sv
BENCH_SOURCES := $(wildcard $(dir $(firstword $(BENCH_FILES)))pjd_tb*.sv)
BENCH_INCLUDES ?= tb
BENCH_RTL ?= $(if $(SYNTH_FILES),$(SYNTH_FILES),rtl/pjd_pkg.sv $(filter-out rtl/pjd_pkg.sv,$(sort $(wildcard rtl/*.sv))))
BENCH_TESTS := workload sampling scans geometry wide window corrupt stalls axi_errors registers core_reset ctl_reset
BENCH_PERIOD_NS := 8
BENCH_THREADS := 4
BENCH_SIM_FLAGS ?=

# simulation views of the SRAM macros and the clock gate cell
MACROS ?= RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
KIT_SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_LIBRARY := $(addprefix -v ,$(KIT_SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach macro,$(MACROS),$(KIT_SRAM_VERILOG)/$(macro).v))
BENCH_CELLS := $(TB_BUILD)/models/sg13g2_slgcp_1.v $(TB_BUILD)/models/sg13g2_mux2_1.v
BENCH_DESIGN = $(strip $(BENCH_CELLS) $(BENCH_LIBRARY) $(addprefix +incdir+,$(BENCH_INCLUDES)) $(BENCH_RTL))

# the kit's models of the cells that the RTL instantiates are built on UDPs that Verilator does not take,
# so plain ones are written here
$(TB_BUILD)/models/sg13g2_slgcp_1.v:
	@mkdir -p $(@D)
	printf '%s\n' 'module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);' '  output GCLK;' '  input GATE, CLK, SCE;' \
	    '  reg enable;' '  always_latch if (!CLK) enable = GATE | SCE;' '  assign GCLK = CLK & enable;' 'endmodule' > $@

$(TB_BUILD)/models/sg13g2_mux2_1.v:
	@mkdir -p $(@D)
	printf '%s\n' 'module sg13g2_mux2_1 (X, A0, A1, S);' '  output X;' '  input A0, A1, S;' \
	    '  assign X = S ? A1 : A0;' 'endmodule' > $@

# a run passes when its last line is BENCH PASS and no line reports a failure
# lines that start with "- " are the simulator's closing report
bench_judge = test "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" && \
	! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' -e '^ERROR' -e '^FATAL' -e 'Assertion failed' $(1)

# runs every test through a command prefix and judges the logs; arguments: tag, command
define bench_runs
	@mkdir -p $(TB_BUILD)/runs
	@failed=""; \
	for test in $(BENCH_TESTS); do \
	  log=$(TB_BUILD)/runs/$$test.$(1).log; \
	  start=$$(date +%s%N); \
	  $(2) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || true; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if $(call bench_judge,$$log); then verdict=PASS; else verdict=FAIL; failed="$$failed $$test"; fi; \
	  printf '%-12s %s %7d ms  %s\n' $$test $$verdict $$milliseconds "$$(grep -h '^FIGURE' $$log)"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
endef

.PHONY: bench bench-verilator bench-lint bench-judge-test

bench: $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_CELLS)
	$(if $(sim_run),,$(error the simulator command sim_run is not defined; include tools/tools.mk))
	$(call bench_runs,sim,$(sim_run) $(BENCH_SIM_FLAGS) $(BENCH_DESIGN) $(BENCH_FILES) --top $(BENCH_TOP))

$(TB_BUILD)/verilator/V$(BENCH_TOP): $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_CELLS)
	@mkdir -p $(@D)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal --top-module $(BENCH_TOP) -Mdir $(@D) \
	    $(BENCH_DESIGN) $(BENCH_FILES) > $(TB_BUILD)/verilator.log 2>&1 || { tail -n 30 $(TB_BUILD)/verilator.log; exit 1; }

bench-verilator: $(TB_BUILD)/verilator/V$(BENCH_TOP)
	$(call bench_runs,verilator,$<)

bench-lint: $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_CELLS)
	verilator --lint-only --timing -Wno-fatal -Wno-style --top-module $(BENCH_TOP) $(BENCH_DESIGN) $(BENCH_FILES)

# the judge must refuse a failed, cut or erroring log and accept a clean one
bench-judge-test:
	@mkdir -p $(TB_BUILD)/judge
	@printf 'case workload\nBENCH PASS\n- tb/pjd_tb.sv:1: Verilog $$finish\n' > $(TB_BUILD)/judge/pass.log
	@printf 'case workload\nBENCH ERROR 100 block differs\nBENCH FAIL checks failed\n' > $(TB_BUILD)/judge/fail.log
	@printf 'case workload\n' > $(TB_BUILD)/judge/cut.log
	@printf '%%Error: tb/pjd_tb.sv:9: Assertion failed\nBENCH PASS\n' > $(TB_BUILD)/judge/error.log
	@printf 'ERROR: rtl/pjd.sv:9: lost grant\nBENCH PASS\n' > $(TB_BUILD)/judge/sim_error.log
	@printf 'BENCH PASS\nBENCH ERROR 100 late response\n' > $(TB_BUILD)/judge/late.log
	@$(call bench_judge,$(TB_BUILD)/judge/pass.log) || { echo "judge refused a passing log"; exit 1; }
	@for bad in fail cut error sim_error late; do \
	  if $(call bench_judge,$(TB_BUILD)/judge/$$bad.log); then echo "judge accepted $$bad.log"; exit 1; fi; \
	done
	@echo "judge refuses failed, cut and erroring logs"
