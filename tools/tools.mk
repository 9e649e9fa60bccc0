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
EQUIV_LIBS = $(foreach l,$(LIB_FILES),$(abspath $(l)))

# $(call equiv_reference,FOLDER): the RTL as the checker's reference, and the
# port file of the black boxes
define equiv_reference
	@rm -rf $(1) && mkdir -p $(1)/in
	@$(SYNTH_TOOL) ref --top $(TOP) $(foreach l,$(EQUIV_LIBS),--lib $(l)) \
		$(foreach m,$(MACROS) $(BLACK_BOXES),--blackbox $(m)) $(foreach p,$(SCAN_OUT_PORTS),--remove-port $(p)) \
		--findings $(1)/in/findings.txt -o $(1)/in/ref.v $$(cat $(BUILD)/rtl.f) \
		> $(1)/ref.log 2>&1 || { tail -n 20 $(1)/ref.log; exit 1; }
endef

# $(call equiv_job,FOLDER,NETLIST,GOLDEN,HINTS,SCAN OUTPUTS,CONSTANTS): the
# job, with the RTL's reference as the golden unless a netlist is named
equiv_job = EQUIV_DIR=$(1) EQUIV_TOP=$(TOP) EQUIV_NETLIST=$(abspath $(2)) EQUIV_GOLDEN=$(if $(3),$(abspath $(3))) \
	EQUIV_STAGES=$(4) EQUIV_LIBS="$(EQUIV_LIBS)" EQUIV_CLOCKS="$(CLOCK_PORTS)" EQUIV_SCAN_OUT="$(5)" \
	EQUIV_CONSTANTS="$(6)" EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) THREADS=$(THREADS) \
	tclsh tools/equiv_job.tcl

# $(call equiv_check,FOLDER,NETLIST): the netlist against the RTL; only
# exit status 0 passes
define equiv_check
	$(call equiv_reference,$(1))
	@$(call equiv_job,$(1),$(2),,$(abspath $(shell readlink -f $(BUILD)))/stages,$(SCAN_OUT_PORTS),$(EQUIV_CONSTANTS))
	@cd $(1) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; \
		status=$$?; grep -h 'Verdict' equiv.log | sed 's/^.*Verdict/  verdict/'; \
		if [ $$status -ne 0 ]; then echo "equivalence: exit $$status (only 0 passes)"; exit 1; fi
endef

equiv: $(BUILD)/equiv.ok

$(BUILD)/equiv.ok: $(BUILD)/$(EQUIV_NETLIST).v $(BUILD)/rtl.f tools/equiv_job.tcl
	@echo "equivalence: $(EQUIV_NETLIST).v against the RTL, log in $(EQUIV_DIR)/equiv.log"
	$(call equiv_check,$(EQUIV_DIR),$(BUILD)/$(EQUIV_NETLIST).v)
	@cp $(EQUIV_DIR)/equiv.log $@

.PHONY: equiv

# ------------------------------------------------------------------------------
# ECO: points that the new synthesis changes, and the patched netlist's proof
# ------------------------------------------------------------------------------

# $(call eco_points,RELEASED NETLIST,NEW NETLIST,FOLDER): the released
# synthesis as the golden and the new one as the candidate, whose differing
# compare points go to FOLDER/points.txt
define eco_points
	$(call equiv_reference,$(3))
	@$(call equiv_job,$(3),$(2),$(1),,,)
	@cd $(3) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; \
		status=$$?; grep -h 'Verdict' equiv.log | sed 's/^.*Verdict/  verdict/'; \
		python3 -B $(CURDIR)/tools/equiv_points.py --report report.json --status $$status --out points.txt
endef

# $(call eco_check,FOLDER,NETLIST,NEW NETLIST): the ECO netlist against the
# new synthesis, with scan held off; only exit status 0 passes. The check
# asks for logic alone: with two clocks at the top the checker's rule on
# pulses of clocks and resets leaves it undecided, and sign-off's
# equivalence and crossing checks judge those.
define eco_check
	$(call equiv_reference,$(1))
	@EQUIV_CONTROL_RULE=off $(call equiv_job,$(1),$(2),$(3),,$(SCAN_OUT_PORTS),$(EQUIV_CONSTANTS))
	@cd $(1) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; \
		status=$$?; grep -h 'Verdict' equiv.log | sed 's/^.*Verdict/  verdict/'; \
		if [ $$status -ne 0 ]; then echo "ECO equivalence: exit $$status (only 0 passes)"; exit 1; fi
endef

# ------------------------------------------------------------------------------
# A mutant of the RTL against the RTL
# ------------------------------------------------------------------------------

# The synthesis of the mutated copy is the candidate and the RTL's reference
# the golden, with the partitions inline and the kit memories and the PLL as
# boxes, whose pins are compared in every cycle. Registers are kept by name,
# as in the flow, so the checker can pair them. Only exit status 0 passes.
MUTANT_EQUIV_DIR = $(abspath $(shell readlink -f build))/mutant_equiv/$(MUTANT_CASE)
MUTANT_EQUIV_BOXES := fakeram7_2048x39 fakeregfile_64x64 fakeram_256x128 pll_1g
MUTANT_EQUIV_LIBS = $(CELL_LIBS) $(foreach m,$(filter fake%,$(MUTANT_EQUIV_BOXES)),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) \
	$(abspath macros/pll_1g_ss.lib)

mutant-equiv: mutant-copy
	@rm -rf $(MUTANT_EQUIV_DIR) && mkdir -p $(MUTANT_EQUIV_DIR)/in
	@echo "equivalence: $(MUTANT_CASE) against the RTL, log in $(MUTANT_EQUIV_DIR)/equiv.log"
	@$(SYNTH_TOOL) --top millau_dnm $(foreach l,$(MUTANT_EQUIV_LIBS),--lib $(l)) --threads $(THREADS) --same-polarity --registers keep \
		-o $(MUTANT_EQUIV_DIR)/mutant.v $(addprefix $(MUTANT_COPY)/,$(TOP_RTL_FILES)) \
		> $(MUTANT_EQUIV_DIR)/synth.log 2>&1 || { tail -n 20 $(MUTANT_EQUIV_DIR)/synth.log; exit 1; }
	@$(SYNTH_TOOL) ref --top millau_dnm $(foreach l,$(MUTANT_EQUIV_LIBS),--lib $(l)) \
		$(foreach m,$(MUTANT_EQUIV_BOXES),--blackbox $(m)) --findings $(MUTANT_EQUIV_DIR)/in/findings.txt \
		-o $(MUTANT_EQUIV_DIR)/in/ref.v $(TOP_RTL_FILES) > $(MUTANT_EQUIV_DIR)/ref.log 2>&1 || \
		{ tail -n 20 $(MUTANT_EQUIV_DIR)/ref.log; exit 1; }
	@EQUIV_DIR=$(MUTANT_EQUIV_DIR) EQUIV_TOP=millau_dnm EQUIV_NETLIST=$(MUTANT_EQUIV_DIR)/mutant.v EQUIV_GOLDEN= \
		EQUIV_STAGES= EQUIV_LIBS="$(MUTANT_EQUIV_LIBS)" EQUIV_CLOCKS="ref_clk reg_clk" EQUIV_SCAN_OUT= \
		EQUIV_CONSTANTS="scan_en=0 test_mode=0" EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) THREADS=$(THREADS) \
		EQUIV_CONTROL_RULE=off tclsh tools/equiv_job.tcl
	@cd $(MUTANT_EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; \
		status=$$?; grep -h -E 'Found difference for|Verdict' equiv.log | sed 's/^.*\] //; s/^/  /'; \
		if [ $$status -ne 0 ]; then echo "equivalence: exit $$status (only 0 passes)"; exit 1; fi

.PHONY: mutant-equiv
