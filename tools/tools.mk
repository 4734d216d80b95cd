# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS := 8
# constraints may source the sign-off timing helpers from here
SYNTH_SDC_DIR := /opt/signoff

define synth_run
$(SYNTH) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) \
	top "$(TOP)" \
	out "$(SYNTH_DIR)" \
	lib_dir "$(LIB_DIR)" \
	tech_lef "$(TECH_LEF)" \
	macro_libs "$(MACRO_LIBS_SLOW)" \
	macro_lefs "$(MACRO_LEFS)" \
	files "$(SYNTH_FILES)" \
	include "$(SYNTH_INCLUDES)" \
	sdc "$(SYNTH_SDC)" \
	sdc_dir "$(SYNTH_SDC_DIR)" \
	threads "$(SYNTH_THREADS)" \
	2>&1 | tee $(SYNTH_DIR)/synth.log
endef

# placement and routing
# the router takes OpenROAD's command line and Tcl, so OpenROAD flow scripts run on it
ROUTER := laypnr
OPENROAD_EXE := /usr/local/bin/laypnr
ROUTER_THREADS := 4
router_run = $(OPENROAD_EXE) -exit -no_init -threads $(ROUTER_THREADS)

# simulation
SIM := poppy
sim_run = $(SIM) sim

# equivalence
EQUIV := eqcheck
equiv_run = $(EQUIV) --config
