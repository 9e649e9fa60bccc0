# ==============================================================================
# tools.mk : tool commands and tool-specific make rules
# ==============================================================================

THREADS ?= 8

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
SIM_TOOL   := poppy
EQUIV_TOOL := eqcheck

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Options that the synthesis script reads from the environment
SYNTH_EFFORT ?= medium
SYNTH_SDC_DIR ?= /opt/signoff
SYNTH_SCRIPT := tools/synth.tcl

synth_run = SYNTH_TOP=$(TOP) SYNTH_OUT=$(BUILD) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(LIB_FILES)" SYNTH_LEFS="$(LEF_FILES)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_FILE_LIST=$(BUILD)/rtl.f SYNTH_MACROS="$(MACROS) $(BLACK_BOXES)" SYNTH_SDC=$(SDC) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	$(SYNTH_TOOL) $(SYNTH_SCRIPT)

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------

# $(call pnr_run,SCRIPT,LOG): one stage in a fresh session
pnr_run = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null

# Settings in the layout tool's own commands, read by the stage scripts
export FLOW_HOOKS := tools/hooks
HOOK_TCL := $(wildcard $(FLOW_HOOKS)/*.tcl)

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

SIM_THREADS ?= 4

# $(call sim_run,FILE LIST,TOP,LOG[,OPTIONS]): compile and run in four states.
# The simulator exits with status 1 when the harness reports an error.
sim_run = $(SIM_TOOL) sim -f $(1) --top $(2) --threads $(SIM_THREADS) $(4) > $(3) 2>&1

# Gate-level runs take the kit's cell models without their timing blocks.
SIM_GATE_OPTIONS := -nospecify

# ------------------------------------------------------------------------------
# Equivalence of the last CI netlist with the RTL
# ------------------------------------------------------------------------------

# The checker refuses inputs in its working folder and paths through links,
# so it runs in the resolved build folder with its inputs one level below.
EQUIV_NETLIST ?= gplace
EQUIV_BUDGET_S ?= 900
EQUIV_DIR = $(abspath $(shell readlink -f $(BUILD)))/equiv

equiv: $(BUILD)/equiv.ok

$(BUILD)/equiv.ok: $(BUILD)/$(EQUIV_NETLIST).v $(BUILD)/rtl.f tools/equiv_job.tcl
	@echo "equivalence: $(EQUIV_NETLIST).v against the RTL, log in $(EQUIV_DIR)/equiv.log"
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@$(SYNTH_TOOL) ref --top $(TOP) $(foreach l,$(LIB_FILES),--lib $(l)) \
		$(foreach m,$(MACROS) $(BLACK_BOXES),--blackbox $(m)) $(foreach p,$(SCAN_OUT_PORTS),--remove-port $(p)) \
		--findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $$(cat $(BUILD)/rtl.f) \
		> $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
	@EQUIV_DIR=$(EQUIV_DIR) EQUIV_TOP=$(TOP) EQUIV_NETLIST=$(abspath $(BUILD)/$(EQUIV_NETLIST).v) \
		EQUIV_STAGES=$(abspath $(shell readlink -f $(BUILD)))/stages \
		EQUIV_LIBS="$(LIB_FILES)" EQUIV_CLOCKS="$(CLOCK_PORTS)" EQUIV_SCAN_OUT="$(SCAN_OUT_PORTS)" \
		EQUIV_CONSTANTS="$(EQUIV_CONSTANTS)" EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) THREADS=$(THREADS) \
		tclsh tools/equiv_job.tcl
	@cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; \
		status=$$?; grep -h 'Verdict' equiv.log | sed 's/^.*Verdict/  verdict/'; \
		if [ $$status -ne 0 ]; then echo "equivalence: exit $$status (only 0 passes)"; exit 1; fi
	@cp $(EQUIV_DIR)/equiv.log $@

.PHONY: equiv
