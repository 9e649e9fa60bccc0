# ==============================================================================
# Makefile : synthesis, layout stages, checks and CI
# ==============================================================================
#
# Every layout stage is one session that reads the previous stage's database
# from build/<block>/ and writes its own there:
#
#   stage       reads            writes
#   synth       RTL, SDC         synth.v
#   floorplan   synth.v          floorplan.odb, floorplan.def
#   gplace      floorplan.odb    gplace.odb, gplace.def, gplace.v
#   place       gplace.odb       place.odb, place.def, place.v, placed.png
#   flow-check  gplace.odb       flow_check.ok (constraints, macros, supplies)
#   cts         place.odb        cts.odb
#   groute      cts.odb          groute.odb
#   route       groute.odb       route.odb
#   finish      route.odb        final.odb, .def, .v, .spef, .sdc, .gds, .png
#   eco         release final,   final.odb, .def, .v, .spef, .sdc, .gds, .png
#               synth.v          in place of finish, with ECO_BASE_RELEASE
#   views       final.odb        <top>.lef, <top>_ss.lib, _tt.lib, _ff.lib
#
# Stage scripts are flow/common/<stage>.tcl. They take these variables from
# the environment: FLOW_BLOCK, FLOW_TOP, FLOW_BUILD, FLOW_SDC, FLOW_LIBS,
# FLOW_LEFS, FLOW_DONT_USE and FLOW_PLATFORM, and source flow/<block>/setup.tcl
# for settings, flow/<block>/floorplan.tcl and pdn.tcl in the floorplan, and
# flow/<block>/clock.tcl in the clock tree stage. From the clock tree on,
# stages time the slow and fast corners together (FLOW_LIBS_FAST).
# A block joins the flow with flow/<block>/block.mk, which sets TOP, SDC,
# MACROS (kit macros), CLOCK_PORTS, SCAN_OUT_PORTS and EQUIV_CONSTANTS, and
# may add MACRO_LIBS, MACRO_LEFS, MACRO_GDS and BLACK_BOXES for views of its
# own.
#
# A stage is redone when the content of its inputs changes: each stage
# depends on build/<block>/stamps/<stage>.sum, a hash of its input files and
# settings that is rewritten only when it differs.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

BLOCK ?= dnm_bank
BUILD ?= build/$(BLOCK)
STAMPS := $(BUILD)/stamps

# The kit's platform, where the machine installs it
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
DESIGN_JSON ?= $(firstword $(wildcard designs/$(BLOCK).json) design.json)

# ------------------------------------------------------------------------------
# Kit: slow corner (SS, 0.63 V, 100 C) in three threshold flavours
# ------------------------------------------------------------------------------

VT_FLAVOURS := LVT RVT SLVT
LIB_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
	OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
CELL_LIBS := $(foreach vt,$(VT_FLAVOURS),$(foreach g,$(LIB_GROUPS),\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(g))))
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach f,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(f)_1x_220121a.lef)

# Cell layouts for the GDS, and the kit's macros that have none, which stay
# empty cells as in the platform's own flow
CELL_GDS := $(foreach f,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(f)_220121a.gds)
EMPTY_CELLS := fakeram.* fakeregfile.*

# Flops without a scan twin, and cells the kit keeps out of layout. The
# flop with clear stays usable: the reset synchronizers, which are left out
# of scan, are the only registers with an asynchronous clear.
DONT_USE := DFFHQx4_* DFFLQ* DHLx* DLLx* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*

include flow/$(BLOCK)/block.mk
include tools/tools.mk

LIB_FILES := $(CELL_LIBS) $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) $(MACRO_LIBS)
LEF_FILES := $(CELL_LEFS) $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(MACRO_LEFS)

RTL_FILES := $(shell tclsh flow/common/rtl_files.tcl $(DESIGN_JSON))

export FLOW_BLOCK := $(BLOCK)
export FLOW_TOP := $(TOP)
export FLOW_BUILD := $(BUILD)
export FLOW_SDC := $(SDC)
export FLOW_LIBS := $(LIB_FILES)
export FLOW_LEFS := $(LEF_FILES)
export FLOW_PLATFORM := $(PLATFORM_DIR)
export FLOW_DONT_USE := $(DONT_USE)

# Fast and typical views of the same cells and blocks, for hold repair and
# the timing views. Macros with a typical view only keep it at every corner.
export FLOW_LIBS_FAST := $(subst _SS_,_FF_,$(subst _ss.lib,_ff.lib,$(LIB_FILES)))
export FLOW_LIBS_TYPICAL := $(subst _SS_,_TT_,$(subst _ss.lib,_tt.lib,$(LIB_FILES)))

COMMON_TCL := $(addprefix flow/common/,libraries.tcl constraints.tcl checks.tcl modes.tcl \
	detail_route.tcl final.tcl)
CORNER_TCL := flow/common/corners.tcl $(HOOK_TCL)
BLOCK_TCL := $(wildcard flow/$(BLOCK)/*.tcl flow/$(BLOCK)/*.csv)
SCAN_TCL := $(wildcard flow/scan/*.tcl)

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# $(call stamp,FILES,VALUES): hash the files and values, keep the old stamp
# if nothing changed so that its date still counts as old
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(@F)"; fi
endef

FORCE:
.PHONY: FORCE

$(BUILD)/rtl.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
gplace: $(BUILD)/gplace.odb
place: $(BUILD)/place.odb $(BUILD)/placed.png $(BUILD)/reports/place_counts.rpt
cts: $(BUILD)/cts.odb
groute: $(BUILD)/groute.odb
route: $(BUILD)/route.odb
finish: $(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/final.png $(BUILD)/reports/final_counts.rpt
.PHONY: synth floorplan gplace place cts groute route finish

$(STAMPS)/synth.sum: $(BUILD)/rtl.f FORCE
	$(call stamp,$(RTL_FILES) $(SDC) $(SYNTH_SCRIPT) $(MACRO_LIBS),$(TOP) $(LIB_FILES) $(DONT_USE) $(SYNTH_EFFORT))

$(BUILD)/synth.v: $(STAMPS)/synth.sum
	@echo "synth: $(TOP), log in $(BUILD)/logs/synth.log"
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@rm -rf $(BUILD)/stages
	@$(synth_run) > $(BUILD)/logs/synth.log 2>&1 || { tail -n 20 $(BUILD)/logs/synth.log; exit 1; }
	@tclsh flow/common/cell_counts.tcl $@ $(BUILD)/reports/synth_counts.rpt
	@cat $(BUILD)/reports/synth_counts.rpt

# $(call stage_rules,STAGE,PREVIOUS[,OUTPUT[,MORE FILES]]): stamp and session
# of one stage, which writes OUTPUT.odb (default STAGE.odb)
define stage_rules
$(STAMPS)/$(1).sum: $(BUILD)/$(2) FORCE
	$$(call stamp,$(BUILD)/$(2) $(SDC) $(COMMON_TCL) flow/common/$(1).tcl $(BLOCK_TCL) $(SCAN_TCL) $(MACRO_LEFS) $(MACRO_LIBS) $(4),$(LIB_FILES) $(LEF_FILES) $(DONT_USE))

$(BUILD)/$(or $(3),$(1)).odb: $(STAMPS)/$(1).sum
	@echo "$(1): $(TOP), log in $(BUILD)/logs/$(1).log"
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@$$(call pnr_run,flow/common/$(1).tcl,$(BUILD)/logs/$(1).log) || \
		{ grep -E 'ERROR|FAIL' $(BUILD)/logs/$(1).log | tail -n 20; exit 1; }
	@grep -h 'FLW-' $(BUILD)/logs/$(1).log | sed 's/^/  /' || true
endef

$(eval $(call stage_rules,floorplan,synth.v))
$(eval $(call stage_rules,gplace,floorplan.odb))
$(eval $(call stage_rules,place,gplace.odb))
$(eval $(call stage_rules,cts,place.odb,,$(CORNER_TCL)))
$(eval $(call stage_rules,groute,cts.odb,,$(CORNER_TCL)))
$(eval $(call stage_rules,route,groute.odb,,$(CORNER_TCL)))

# ------------------------------------------------------------------------------
# Released layouts and ECO stage
# ------------------------------------------------------------------------------

# A released layout is rebuilt by its own commit's flow, in a folder of its
# own, with make release-<N>.
RELEASE_COMMITS := 1.0:9177173d4f2b3774331362649791978b2e137f23 \
	1.1:d5056e7511f0ff96fd7b1a451d45f5f8dbf4bee3 \
	2.0:0b39f1fe1f3f40180feac762e16c398a564fbabd \
	2.1:eaf7f68cfb9d78e920c917fed14698e7deb38e6e \
	3.0:da0695f44222438205fb717541177f6f65399949 \
	3.1:63a1d236b6dbdab0b14164dca50fe70b9211b839 \
	4.0:16df1be9f87d36654563f15a2a0bfb5eea1f5439 \
	4.1:c6bc549372824b7bd716cb0128bf3553ecf09771
release_commit = $(patsubst $(1):%,%,$(filter $(1):%,$(RELEASE_COMMITS)))

# This commit's layouts are release 4.1, laid out from RTL by this flow.
# Sign-off holds the top to release 4.0's ports, pins, pin order and
# outline. The partition's inputs did not change, and its layout equals
# release 4.0's; sign-off holds it, as it held release 4.0's, to release
# 3.1's ports, pins and outline. The pin maps were made from release 3.1's
# layouts, whose pins 4.0 keeps.
LAYOUT_RELEASE := 4.1
FROZEN_RELEASE_millau_dnm := 4.0
FROZEN_RELEASE_dnm_bank := 3.1
PIN_MAP_RELEASE := 3.1

# A functional ECO takes the final layout from the ECO stage on the routed
# layouts of the release that ECO_BASE_RELEASE names. Empty, the final layout
# comes from this flow's route stage.
ECO_BASE_RELEASE ?=
RELEASE_DIR := build/release_$(ECO_BASE_RELEASE)
ECO_BASE := $(RELEASE_DIR)/src/build/$(BLOCK)
ECO_DIR = $(abspath $(shell readlink -f $(BUILD)))/eco

# Compare points to leave unpatched, to see the ECO's equivalence check fail
ECO_LEAVE_OUT ?= 0

# The equivalence search names the fewest points that explain the first
# difference it finds, so a second change whose effect that point can also
# explain goes unnamed. Such points are listed here, one line each as in
# points.txt; the ECO's own equivalence check proves the patched netlist
# whole, so a missing or needless line shows there.
ECO_MORE_POINTS := flow/$(BLOCK)/eco_points.txt

# Both levels of a release, each through finish, and the partition's views.
# The release's make sees none of this make's settings, and the thread count
# that the release was built with. It gets this checkout's repository, since
# a release that is itself an ECO rebuilds its own base from it.
RELEASE_MAKE = env -u MAKEFLAGS -u MFLAGS -u BUILD -u SDC -u SYNTH_EFFORT -u SYNTH_SDC_DIR \
	-u ECO_BASE_RELEASE GIT_DIR=$(shell git rev-parse --absolute-git-dir) \
	$(MAKE) --no-print-directory -C build/release_$(1)/src THREADS=8

release-%:
	@commit=$(call release_commit,$*); dir=build/release_$*; \
	if [ -z "$$commit" ]; then echo "release $*: no such release"; exit 1; fi; \
	if [ "$$(cat $$dir/commit 2>/dev/null)" != "$$commit" ]; then \
		echo "release $*: commit $$commit into $$dir/src"; \
		rm -rf $$dir && mkdir -p $$dir/src && \
		git archive $$commit | tar -x -C $$dir/src && \
		echo $$commit > $$dir/commit; \
	fi
	@$(call RELEASE_MAKE,$*) finish views BLOCK=dnm_bank
	@$(call RELEASE_MAKE,$*) finish BLOCK=millau_dnm

# The top's north-edge pins as release 1.1 places them, and the partition's
# east-edge pins as release 3.1 has them, which the floorplans read.
# The files are committed and made again only by this target.
pin-map: release-$(PIN_MAP_RELEASE)
	@python3 -B flow/common/pin_map.py --def build/release_$(PIN_MAP_RELEASE)/src/build/millau_dnm/final.def \
		--exclude ref_clk name_clk --source "release $(PIN_MAP_RELEASE)'s final layout" \
		--out flow/millau_dnm/north_pins.csv
	@python3 -B flow/common/pin_map.py --def build/release_$(PIN_MAP_RELEASE)/src/build/dnm_bank/final.def \
		--edge right --exclude clk --source "release $(PIN_MAP_RELEASE)'s final layout" \
		--out flow/dnm_bank/east_pins.csv

release-base: release-$(ECO_BASE_RELEASE)
frozen-base: release-$(FROZEN_RELEASE_$(BLOCK))

.PHONY: release-base frozen-base pin-map

ifeq ($(ECO_BASE_RELEASE),)
$(eval $(call stage_rules,finish,route.odb,final,$(CORNER_TCL)))
else
$(STAMPS)/eco.sum: $(BUILD)/synth.v FORCE
	@$(MAKE) --no-print-directory release-$(ECO_BASE_RELEASE)
	$(call stamp,$(addprefix $(ECO_BASE)/,final.odb final.spef final.v synth.v) $(BUILD)/synth.v \
		$(SDC) $(COMMON_TCL) $(CORNER_TCL) $(addprefix flow/common/,eco.tcl eco_patch.py) $(wildcard $(ECO_MORE_POINTS)) \
		$(BLOCK_TCL) $(MACRO_LEFS) $(MACRO_LIBS),$(LIB_FILES) $(LEF_FILES) $(DONT_USE) $(ECO_LEAVE_OUT))

$(BUILD)/final.odb: $(STAMPS)/eco.sum
	@echo "eco: $(TOP) from release $(ECO_BASE_RELEASE), log in $(BUILD)/logs/eco.log"
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	$(call eco_points,$(ECO_BASE)/synth.v,$(BUILD)/synth.v,$(ECO_DIR)/points)
	@if [ -f $(ECO_MORE_POINTS) ]; then grep -v '^#' $(ECO_MORE_POINTS) | grep . >> $(ECO_DIR)/points/points.txt; \
		echo "  $$(grep -v '^#' $(ECO_MORE_POINTS) | grep -c .) compare points more from $(ECO_MORE_POINTS)"; fi
	@python3 -B flow/common/eco_patch.py --points $(ECO_DIR)/points/points.txt --leave-out $(ECO_LEAVE_OUT) \
		--released $(ECO_BASE)/synth.v --new $(BUILD)/synth.v --routed $(ECO_BASE)/final.v \
		--lef $(LEF_FILES) --out $(BUILD)/eco_patch.tcl
	@ECO_BASE=$(ECO_BASE) ECO_PATCH=$(BUILD)/eco_patch.tcl $(call pnr_run,flow/common/eco.tcl,$(BUILD)/logs/eco.log) || \
		{ grep -E 'ERROR|FAIL' $(BUILD)/logs/eco.log | tail -n 20; exit 1; }
	@grep -h 'FLW-008' $(BUILD)/logs/eco.log | sed 's/^/  /' || true
	@echo "eco: $(TOP) netlist against the new synthesis, log in $(ECO_DIR)/check/equiv.log"
	$(call eco_check,$(ECO_DIR)/check,$(BUILD)/final.v,$(BUILD)/synth.v)
endif

$(BUILD)/reports/place_counts.rpt: $(BUILD)/place.odb flow/common/cell_counts.tcl
	@tclsh flow/common/cell_counts.tcl $(BUILD)/place.v $@
	@cat $@

$(BUILD)/reports/final_counts.rpt: $(BUILD)/final.odb flow/common/cell_counts.tcl
	@tclsh flow/common/cell_counts.tcl $(BUILD)/final.v $@
	@cat $@

# GDS of the routed block, merged by KLayout with the platform's layer map
$(BUILD)/final.gds: $(BUILD)/final.odb flow/common/gds.py $(MACRO_GDS)
	@echo "gds: $@, log in $(BUILD)/logs/gds.log"
	@klayout -zz -r flow/common/gds.py -rd def_file=$(BUILD)/final.def -rd gds_file=$@ \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd "lef_files=$(LEF_FILES)" \
		-rd "cell_files=$(CELL_GDS) $(MACRO_GDS)" -rd "empty_cells=$(EMPTY_CELLS)" \
		> $(BUILD)/logs/gds.log 2>&1 || { tail -n 5 $(BUILD)/logs/gds.log; exit 1; }
	@test -s $@

# Abstract and timing views for the level above, each corner in a session of
# its own
VIEW_CORNERS := ss tt ff
views: $(BUILD)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(TOP)_$(corner).lib)
.PHONY: views

$(STAMPS)/views.sum: $(BUILD)/final.odb FORCE
	$(call stamp,$(BUILD)/final.odb $(BUILD)/final.spef $(SDC) $(COMMON_TCL) $(CORNER_TCL) flow/common/views.tcl,$(LIB_FILES) $(LEF_FILES))

$(BUILD)/$(TOP)_%.lib: $(STAMPS)/views.sum
	@echo "views: $(TOP) timing at $*, log in $(BUILD)/logs/views_$*.log"
	@FLOW_CORNERS=$* FLOW_VIEW=liberty $(call pnr_run,flow/common/views.tcl,$(BUILD)/logs/views_$*.log) || \
		{ grep -E 'ERROR' $(BUILD)/logs/views_$*.log | tail -n 5; exit 1; }

$(BUILD)/$(TOP).lef: $(STAMPS)/views.sum
	@echo "views: $(TOP) abstract, log in $(BUILD)/logs/views_lef.log"
	@FLOW_CORNERS=ss FLOW_VIEW=abstract $(call pnr_run,flow/common/views.tcl,$(BUILD)/logs/views_lef.log) || \
		{ grep -E 'ERROR' $(BUILD)/logs/views_lef.log | tail -n 5; exit 1; }

# Pictures of the placed and the routed block, drawn by OpenROAD from the DEF
$(BUILD)/placed.png: $(BUILD)/place.odb flow/common/picture.tcl
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen FLOW_DEF=$(BUILD)/place.def FLOW_IMAGE=$@ \
		openroad -exit -no_init -no_splash flow/common/picture.tcl > $(BUILD)/logs/picture.log 2>&1

$(BUILD)/final.png: $(BUILD)/final.odb flow/common/picture.tcl
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen FLOW_DEF=$(BUILD)/final.def FLOW_IMAGE=$@ \
		openroad -exit -no_init -no_splash flow/common/picture.tcl > $(BUILD)/logs/final_picture.log 2>&1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

FLOORPLAN_CHECK_DEF ?= $(BUILD)/place.def

floorplan-check: $(if $(filter $(BUILD)/place.def,$(FLOORPLAN_CHECK_DEF)),$(BUILD)/place.odb)
	@echo "floorplan check: $(FLOORPLAN_CHECK_DEF)"
	@set -o pipefail; FLOW_DEF=$(FLOORPLAN_CHECK_DEF) openroad -exit -no_init -no_splash checks/floorplan_check.tcl \
		| grep -v -E '^\[INFO|^read '

# The top's floorplan and scan against their targets, on the top's placed DEF
TOP_FLOORPLAN_CHECK_DEF ?= $(BUILD)/place.def

top-floorplan-check: $(if $(filter $(BUILD)/place.def,$(TOP_FLOORPLAN_CHECK_DEF)),$(BUILD)/place.odb)
	@test "$(BLOCK)" = millau_dnm || { echo "top floorplan check: needs BLOCK=millau_dnm"; exit 1; }
	@echo "top floorplan check: $(TOP_FLOORPLAN_CHECK_DEF)"
	@set -o pipefail; FLOW_DEF=$(TOP_FLOORPLAN_CHECK_DEF) \
		openroad -exit -no_init -no_splash checks/top_floorplan_check.tcl | grep -v -E '^\[INFO|^read '

# Flat timing of a top with its partitions' netlists and parasitics, one
# session for each mode and corner. Every session runs, and any failure
# fails the target.
FLAT_MODES := func shift
FLAT_CORNERS := ss ff
PARTITION_BUILD ?= build/$(PARTITION)
FLAT_LIBS := $(CELL_LIBS) $(foreach m,$(MACROS) $(PARTITION_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) \
	$(filter-out %/$(PARTITION)_ss.lib,$(MACRO_LIBS))
FLAT_TOP_NETLIST ?= $(BUILD)/final.v
FLAT_TOP_SPEF ?= $(BUILD)/final.spef
FLAT_PARTITION_NETLIST ?= $(PARTITION_BUILD)/final.v
FLAT_PARTITION_SPEF ?= $(PARTITION_BUILD)/final.spef

# $(call flat_sessions,MODES,SDC FOLDER,NAME,TITLE): the sessions on the
# constraints <top>_<mode>.sdc of the folder, with reports and logs named
# NAME_<mode>_<corner>
define flat_sessions
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@failed=0; \
	for mode in $(1); do \
		for corner in $(FLAT_CORNERS); do \
			if [ $$corner = ff ]; then libs="$(subst _SS_,_FF_,$(subst _ss.lib,_ff.lib,$(FLAT_LIBS)))"; \
			else libs="$(FLAT_LIBS)"; fi; \
			log=$(BUILD)/logs/$(3)_$${mode}_$${corner}.log; \
			FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_TOP=$(TOP) \
			FLAT_SDC=$(2)/$(TOP)_$$mode.sdc FLAT_REPORT=$(BUILD)/reports/$(3)_$${mode}_$${corner}.rpt \
			FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
			FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
			FLAT_PARTITION_INSTANCES="$(PARTITION_INSTANCES)" \
			$(call pnr_run,checks/flat_timing.tcl,$$log); status=$$?; \
			grep -h '^FLAT' $$log | sed 's/^/  /'; \
			if [ $$status -ne 0 ] || ! grep -q '^FLAT PASS' $$log; then failed=$$((failed + 1)); fi; \
		done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "$(4): $$failed sessions failed"; exit 1; fi; \
	echo "$(4): every session passed"
endef

flat-timing:
	$(call flat_sessions,$(FLAT_MODES),sdc,flat,flat timing)

# Release 2.0 parts start at divider 10, so the functional mode is also timed
# flat at 1.0 ns. The sessions read copies of the top's functional
# constraints with core_period changed, written into the build folder, since
# a change of the committed file would redo every layout stage. The flat
# session reads no partition constraints.
FLAT_1GHZ_PERIOD := 1000
FLAT_1GHZ_SOURCE ?= sdc
FLAT_1GHZ_SDC = $(BUILD)/flat_1ghz

flat-timing-1ghz:
	@mkdir -p $(FLAT_1GHZ_SDC)
	@original=$(FLAT_1GHZ_SOURCE)/$(TOP)_func.sdc; copy=$(FLAT_1GHZ_SDC)/$(TOP)_func.sdc; \
	lines=$$(grep -c -E '^set core_period [0-9]+$$' $$original); \
	if [ "$$lines" != 1 ]; then echo "flat timing at 1.0 ns: $$original sets core_period $$lines times, not once"; exit 1; fi; \
	sed -E 's/^set core_period [0-9]+$$/set core_period $(FLAT_1GHZ_PERIOD)/' $$original > $$copy; \
	echo "flat timing at 1.0 ns: $$copy, $$(grep -E '^set core_period' $$copy)"
	$(call flat_sessions,func,$(FLAT_1GHZ_SDC),flat_1ghz,flat timing at 1.0 ns)

# Workload power of a level by group, unit and register from a sign-off
# output folder, with each register's clock power measured in a layout
# session. A top counts each partition copy at its own run's power. With
# POWER_BEFORE, an earlier run's folder, both runs are measured and shown
# side by side.
POWER_SIGNOFF ?= build/signoff/$(TOP)
POWER_PARTITION_SIGNOFF ?= $(dir $(POWER_SIGNOFF))$(PARTITION)
POWER_BEFORE ?=
POWER_PARTITION_BEFORE ?= $(dir $(POWER_BEFORE))$(PARTITION)
POWER_OUT = $(BUILD)/power_groups
POWER_GROUPS ?= 20

# $(call register_clock,SIGNOFF,FOLDER): register clock table of one run
define register_clock
	@mkdir -p $(2)
	@echo "power groups: $(TOP) from $(1), log in $(2)/register_clock.log"
	@POWER_SIGNOFF=$(1) POWER_REGISTER_TABLE=$(2)/registers.tsv \
		POWER_LEFS="$(LEF_FILES)" POWER_LIBS="$(FLOW_LIBS_TYPICAL)" \
		$(call pnr_run,checks/register_clock.tcl,$(2)/register_clock.log); status=$$?; \
		grep -h '^REGISTER CLOCK' $(2)/register_clock.log | sed 's/^/  /'; \
		if [ $$status -ne 0 ] || ! grep -q '^REGISTER CLOCK .* registers in' $(2)/register_clock.log; then \
			grep -h 'ERROR' $(2)/register_clock.log | tail -n 5; exit 1; fi
endef

power-groups:
	$(call register_clock,$(POWER_SIGNOFF),$(POWER_OUT))
	$(if $(POWER_BEFORE),$(call register_clock,$(POWER_BEFORE),$(POWER_OUT)/before))
	@set -o pipefail; python3 -B checks/power_groups.py --signoff $(POWER_SIGNOFF) \
		--limits signoff/$(TOP).limits.toml --clock $(CLOCK_PORTS) $(CLOCK_SOURCE_PINS) --memories $(MACROS) \
		$(if $(PARTITION),--partition $(PARTITION)=$(POWER_PARTITION_SIGNOFF)) \
		--registers $(POWER_OUT)/registers.tsv --groups $(POWER_GROUPS) \
		$(if $(POWER_BEFORE),--before $(POWER_BEFORE) --before-registers $(POWER_OUT)/before/registers.tsv \
			$(if $(PARTITION),--before-partition $(PARTITION)=$(POWER_PARTITION_BEFORE))) \
		| tee $(POWER_OUT)/$(if $(POWER_BEFORE),power_compare.txt,power_groups.txt)

.PHONY: power-groups

# Worst setup and hold path of each class (inputs, flops, macros, outputs)
# on one stage's database, at both corners
PATH_STAGE ?= place

path-classes: $(BUILD)/$(PATH_STAGE).odb
	@echo "path classes: $(PATH_STAGE), report in $(BUILD)/reports/classes_$(PATH_STAGE).rpt"
	@PATH_STAGE=$(PATH_STAGE) PATH_REPORT=$(BUILD)/reports/classes_$(PATH_STAGE).rpt \
		$(call pnr_run,checks/path_classes.tcl,$(BUILD)/logs/classes_$(PATH_STAGE).log) || \
		{ grep -E 'ERROR' $(BUILD)/logs/classes_$(PATH_STAGE).log | tail -n 5; exit 1; }
	@cat $(BUILD)/reports/classes_$(PATH_STAGE).rpt

# Worst setup path through every SLVT cell of the routed layout, at SS
slvt-paths:
	@echo "SLVT paths: report in $(BUILD)/reports/slvt_paths.rpt"
	@SLVT_REPORT=$(BUILD)/reports/slvt_paths.rpt \
		$(call pnr_run,checks/slvt_paths.tcl,$(BUILD)/logs/slvt_paths.log) || \
		{ grep -E 'ERROR' $(BUILD)/logs/slvt_paths.log | tail -n 5; exit 1; }
	@python3 -B checks/slvt_paths.py --report $(BUILD)/reports/slvt_paths.rpt --libs "$(FLOW_LIBS_TYPICAL)"

# Late clock arrival at SS at every register of the core clock, gated and
# ungated, and at those on the block's port paths
clock-arrivals:
	@echo "clock arrivals: $(TOP), log in $(BUILD)/logs/clock_arrivals.log"
	@CLOCK_SOURCE_PIN=$(or $(CLOCK_SOURCE_PINS),$(CLOCK_PORTS)) FLOW_CORNERS=ss \
		$(call pnr_run,checks/clock_arrivals.tcl,$(BUILD)/logs/clock_arrivals.log); status=$$?; \
		grep -h '^CLOCK ARRIVALS' $(BUILD)/logs/clock_arrivals.log; \
		if [ $$status -ne 0 ] || ! grep -q '^CLOCK ARRIVALS port registers' $(BUILD)/logs/clock_arrivals.log; then \
			grep -h 'ERROR' $(BUILD)/logs/clock_arrivals.log | tail -n 5; exit 1; fi

# The committed layout pictures, scaled down from each level's final picture
pictures:
	convert build/millau_dnm/final.png -resize 2599x runs/top_final.png
	convert build/millau_dnm/final.png -resize 1195x runs/top_small.png
	convert build/dnm_bank/final.png -resize 1759x runs/bank_final.png

.PHONY: pictures slvt-paths clock-arrivals

# PLL keep-out, wiring and pin slews of the routed top
pll-check: $(BUILD)/final.odb
	@echo "PLL check: log in $(BUILD)/logs/pll_check.log"
	@$(call pnr_run,checks/pll_check.tcl,$(BUILD)/logs/pll_check.log); status=$$?; \
		grep -h -E 'FLW-006|ERROR' $(BUILD)/logs/pll_check.log | sed 's/^/  /'; exit $$status

# Constraints, macros and supplies of the last CI stage, in a session of
# their own so that a failure leaves the stage's database for inspection
FLOW_CHECK_STAGE ?= gplace

flow-check: $(BUILD)/flow_check.ok

$(STAMPS)/flow_check.sum: $(BUILD)/$(FLOW_CHECK_STAGE).odb FORCE
	$(call stamp,$(BUILD)/$(FLOW_CHECK_STAGE).odb $(SDC) $(COMMON_TCL) flow/common/flow_check.tcl,$(FLOW_CHECK_STAGE))

$(BUILD)/flow_check.ok: $(STAMPS)/flow_check.sum
	@echo "flow check: $(FLOW_CHECK_STAGE), log in $(BUILD)/logs/flow_check.log"
	@FLOW_CHECK_STAGE=$(FLOW_CHECK_STAGE) $(call pnr_run,flow/common/flow_check.tcl,$(BUILD)/logs/flow_check.log) || \
		{ grep -h -E 'ERROR' $(BUILD)/logs/flow_check.log | tail -n 5; exit 1; }
	@grep -h 'FLW-' $(BUILD)/logs/flow_check.log | sed 's/^/  /'
	@touch $@

# Flow through global placement, its checks, and equivalence of its netlist
ci-flow: gplace flow-check equiv

.PHONY: floorplan-check top-floorplan-check flow-check ci-flow flat-timing flat-timing-1ghz pll-check path-classes

# ------------------------------------------------------------------------------
# Project checks of the targets that sign-off does not measure
# ------------------------------------------------------------------------------

# Each reads the final layout or netlist of the level that BLOCK names, with
# that level's LEF files. Partition checks run with BLOCK=dnm_bank, the top's
# with BLOCK=millau_dnm, and project-checks runs each at its own level.
CHECK_DEF ?= $(BUILD)/final.def
CHECK_NETLIST ?= $(BUILD)/final.v
CHECK_PARTITION_NETLIST ?= build/dnm_bank/final.v
CHECK_OUT := build/checks

check-partition-utilization:
	@python3 -B checks/partition_utilization.py --def $(CHECK_DEF) --lef $(LEF_FILES)

check-channels:
	@python3 -B checks/channels.py --def $(CHECK_DEF) --lef $(LEF_FILES)

check-spine-density:
	@python3 -B checks/spine_density.py --def $(CHECK_DEF) --lef $(LEF_FILES)

check-port-budgets:
	@python3 -B checks/port_budgets.py --def $(CHECK_DEF) --lef $(LEF_FILES)

check-slvt-share:
	@python3 -B checks/slvt_share.py build/dnm_bank/final.v build/millau_dnm/final.v

# XPROP_RTL points the RTL list at another folder. XPROP_FAULT names a faulty
# copy, which check-xprop-fault writes from rtl/ with one sed and runs, and
# which must fail.
XPROP_OUT ?= $(CHECK_OUT)/xprop
XPROP_RTL ?= rtl
XPROP_FAULT ?= reset_term

# The EDGE0_LO gate without the core reset
XPROP_FILE_reset_term := dnm_table.sv
XPROP_EDIT_reset_term := s/\.enable      (!rst_n || write_edge0_lo),/.enable      (write_edge0_lo),/

check-xprop:
	@python3 -B checks/xprop.py files --out $(XPROP_OUT)/files.f
	@sed -i 's|^rtl/|$(XPROP_RTL)/|' $(XPROP_OUT)/files.f
	@echo "+incdir+tests" >> $(XPROP_OUT)/files.f
	@$(call sim_run,$(XPROP_OUT)/files.f,xprop_tb,$(XPROP_OUT)/sim.log); \
		python3 -B checks/xprop.py judge --log $(XPROP_OUT)/sim.log --status $$?

check-xprop-fault:
	@copy=$(XPROP_OUT)/$(XPROP_FAULT)/rtl; file=$(XPROP_FILE_$(XPROP_FAULT)); \
	if [ -z "$$file" ]; then echo "check-xprop-fault: no faulty copy named $(XPROP_FAULT)"; exit 1; fi; \
	rm -rf $$copy && mkdir -p $$copy && cp rtl/*.sv $$copy/; \
	sed -i "$(XPROP_EDIT_$(XPROP_FAULT))" $$copy/$$file; \
	if [ "$$(diff rtl/$$file $$copy/$$file | grep -c '^>')" != 1 ]; then \
		echo "check-xprop-fault: the edit of $$file did not change exactly one line"; exit 1; fi; \
	echo "check-xprop-fault: $(XPROP_FAULT), $$file:"; diff rtl/$$file $$copy/$$file | sed -n 's/^[<>]/ &/p'
	@$(MAKE) --no-print-directory check-xprop XPROP_RTL=$(XPROP_OUT)/$(XPROP_FAULT)/rtl \
		XPROP_OUT=$(XPROP_OUT)/$(XPROP_FAULT)

check-scan-shift:
	@python3 -B checks/scan_shift.py prepare --netlist $(CHECK_NETLIST) \
		--partition-netlist $(CHECK_PARTITION_NETLIST) --out $(CHECK_OUT)/scan_$(BLOCK)
	@$(call sim_run,$(CHECK_OUT)/scan_$(BLOCK)/scan_shift.f,scan_shift_tb,$(CHECK_OUT)/scan_$(BLOCK)/sim.log,$(SIM_GATE_OPTIONS)); \
		python3 -B checks/scan_shift.py judge --log $(CHECK_OUT)/scan_$(BLOCK)/sim.log --status $$?

# The bench list of design.json in the project's simulator, each run in a
# process of its own; every run must pass
BENCH_OUT := build/bench
BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['plusargs']))")

bench:
	@mkdir -p $(BENCH_OUT)
	@python3 -B checks/xprop.py files --harness tb/millau_dnm_tb.sv --out $(BENCH_OUT)/files.f
	@echo "+incdir+tb" >> $(BENCH_OUT)/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_OUT)/$$(echo $$run | tr -c 'a-z_\n' '_').log; \
		if $(call sim_run,$(BENCH_OUT)/files.f,millau_dnm_tb,$$log,$$run) && grep -q '^BENCH PASS' $$log; then \
			echo "  $$run: pass"; \
		else echo "  $$run: FAIL, log in $$log"; failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "bench: $$failed runs failed"; exit 1; fi; \
	echo "bench: every run passed"

.PHONY: bench

# Runs of the 1.1 GHz speed grade beside the bench, each in a process of its
# own. SPEED_GRADE_RTL points the RTL list at another folder, for a copy of
# the RTL with a fault in it.
SPEED_GRADE_OUT ?= build/speed_grade
SPEED_GRADE_RTL ?= rtl
SPEED_GRADE_RUNS := speed_divider speed_core_reset speed_register_reset speed_both_resets

speed-grade:
	@mkdir -p $(SPEED_GRADE_OUT)
	@python3 -B checks/xprop.py files --harness tests/speed_grade_tb.sv --out $(SPEED_GRADE_OUT)/files.f
	@sed -i 's|^rtl/|$(SPEED_GRADE_RTL)/|' $(SPEED_GRADE_OUT)/files.f
	@echo "+incdir+tb +incdir+tests" >> $(SPEED_GRADE_OUT)/files.f
	@failed=0; \
	for run in $(SPEED_GRADE_RUNS); do \
		log=$(SPEED_GRADE_OUT)/$$run.log; \
		start=$$(date +%s%N); \
		if $(call sim_run,$(SPEED_GRADE_OUT)/files.f,speed_grade_tb,$$log,+test=$$run) && \
			grep -q "^SPEED GRADE PASS $$run" $$log; then \
			echo "  $$run: pass, $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
		else echo "  $$run: FAIL, $$(( ($$(date +%s%N) - start) / 1000000 )) ms, log in $$log"; \
			failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "speed-grade: $$failed runs failed"; exit 1; fi; \
	echo "speed-grade: every run passed"

.PHONY: speed-grade

# Power-on and scan capture hazards of the register port, each run in a
# process of its own. Every run starts with a power-on in mission mode and the
# PLL locked at divider 10, except capture_pll_stop, which powers on in scan
# capture from time 0 and writes PLL_CTRL with reset = 1 there. The last run is
# information only: it prints what leaving scan capture under a core reset
# alone does, and passes when it reaches its end. RESET_HAZARDS_RTL points the
# RTL list at another folder. RESET_HAZARDS_FAULT names one of the faulty
# copies below, which reset-hazards-fault writes from rtl/ with one sed and
# runs with the runs named for it, and which must fail.
RESET_HAZARDS_OUT ?= build/reset_hazards
RESET_HAZARDS_RTL ?= rtl
RESET_HAZARDS_RUNS := power_on_phases power_on_after_release register_release_last scan_exit_power_on \
	capture_pll_stop
RESET_HAZARDS_INFORMATION := scan_exit_core_reset
RESET_HAZARDS_FAULT ?= capture_stop

# The stop request waits for a core reset in scan capture too
RESET_HAZARDS_FILE_capture_stop := dnm_regs.sv
RESET_HAZARDS_EDIT_capture_stop := s/end else if (core_in_reset || test_mode) begin/end else if (core_in_reset) begin/
RESET_HAZARDS_RUNS_capture_stop := capture_pll_stop

reset-hazards:
	@mkdir -p $(RESET_HAZARDS_OUT)
	@python3 -B checks/xprop.py files --harness tests/reset_hazards_tb.sv --out $(RESET_HAZARDS_OUT)/files.f
	@sed -i 's|^rtl/|$(RESET_HAZARDS_RTL)/|' $(RESET_HAZARDS_OUT)/files.f
	@echo "+incdir+tb +incdir+tests" >> $(RESET_HAZARDS_OUT)/files.f
	@failed=0; \
	for run in $(RESET_HAZARDS_RUNS) $(RESET_HAZARDS_INFORMATION); do \
		log=$(RESET_HAZARDS_OUT)/$$run.log; \
		case " $(RESET_HAZARDS_INFORMATION) " in *" $$run "*) line="RESET HAZARDS INFORMATION $$run"; result=information;; \
			*) line="RESET HAZARDS PASS $$run"; result=pass;; esac; \
		start=$$(date +%s%N); \
		if $(call sim_run,$(RESET_HAZARDS_OUT)/files.f,reset_hazards_tb,$$log,+test=$$run) && \
			grep -qx "$$line" $$log; then \
			echo "  $$run: $$result, $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
			grep -h '^information: ' $$log | sed 's/^/    /'; \
		else echo "  $$run: FAIL, $$(( ($$(date +%s%N) - start) / 1000000 )) ms, log in $$log"; \
			grep -h -m 6 -E '^(ERROR|BENCH FAIL)' $$log | sed 's/^/    /'; \
			failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "reset-hazards: $$failed runs failed"; exit 1; fi; \
	echo "reset-hazards: every run passed"

reset-hazards-fault:
	@copy=$(RESET_HAZARDS_OUT)/$(RESET_HAZARDS_FAULT)/rtl; file=$(RESET_HAZARDS_FILE_$(RESET_HAZARDS_FAULT)); \
	if [ -z "$$file" ]; then echo "reset-hazards-fault: no faulty copy named $(RESET_HAZARDS_FAULT)"; exit 1; fi; \
	rm -rf $$copy && mkdir -p $$copy && cp rtl/*.sv $$copy/; \
	sed -i "$(RESET_HAZARDS_EDIT_$(RESET_HAZARDS_FAULT))" $$copy/$$file; \
	if [ "$$(diff rtl/$$file $$copy/$$file | grep -c '^>')" != 1 ]; then \
		echo "reset-hazards-fault: the edit of $$file did not change exactly one line"; exit 1; fi; \
	echo "reset-hazards-fault: $(RESET_HAZARDS_FAULT), $$file:"; diff rtl/$$file $$copy/$$file | sed -n 's/^[<>]/ &/p'
	@$(MAKE) --no-print-directory reset-hazards RESET_HAZARDS_RTL=$(RESET_HAZARDS_OUT)/$(RESET_HAZARDS_FAULT)/rtl \
		RESET_HAZARDS_OUT=$(RESET_HAZARDS_OUT)/$(RESET_HAZARDS_FAULT) \
		RESET_HAZARDS_RUNS="$(RESET_HAZARDS_RUNS_$(RESET_HAZARDS_FAULT))" RESET_HAZARDS_INFORMATION=

.PHONY: reset-hazards reset-hazards-fault

# Every partition copy and channel with one bucket filled to all eight
# entries and every entry looked up, beside the bench. FULL_BUCKETS_RTL points
# the RTL list at another folder, for a copy of the RTL with a fault in it.
FULL_BUCKETS_OUT ?= build/full_buckets
FULL_BUCKETS_RTL ?= rtl
FULL_BUCKETS_SEED ?= 1

full-buckets:
	@mkdir -p $(FULL_BUCKETS_OUT)
	@python3 -B checks/xprop.py files --harness tests/full_buckets_tb.sv --out $(FULL_BUCKETS_OUT)/files.f
	@sed -i 's|^rtl/|$(FULL_BUCKETS_RTL)/|' $(FULL_BUCKETS_OUT)/files.f
	@echo "+incdir+tb +incdir+tests" >> $(FULL_BUCKETS_OUT)/files.f
	@log=$(FULL_BUCKETS_OUT)/full_buckets.log; \
	start=$$(date +%s%N); \
	if $(call sim_run,$(FULL_BUCKETS_OUT)/files.f,full_buckets_tb,$$log,+seed=$(FULL_BUCKETS_SEED)) && \
		grep -q '^FULL BUCKETS PASS' $$log; then \
		echo "full-buckets: pass, $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	else grep -h -m 10 -E '^(ENTRY FAIL|BENCH FAIL)' $$log | sed 's/^/  /'; \
		echo "full-buckets: FAIL, $$(( ($$(date +%s%N) - start) / 1000000 )) ms, log in $$log"; exit 1; fi

.PHONY: full-buckets

# Every memory and register clock gate checked at every core clock edge against
# its stated enable and its memory's own enable or its group's load, reset or
# clear, beside the bench, once at each divider of CLOCK_GATES_DIVIDERS. The
# run at divider 11 raises the core clock by the speed grade sequence first.
# CLOCK_GATES_RTL points the RTL list at another folder. CLOCK_GATES_FAULT
# names one of the faulty copies below, which clock-gates-fault writes from
# rtl/ with one sed and runs, and which must fail.
CLOCK_GATES_OUT ?= build/clock_gates
CLOCK_GATES_RTL ?= rtl
CLOCK_GATES_SEED ?= 1
CLOCK_GATES_DIVIDERS ?= 10 11
CLOCK_GATES_FAULT ?= held_open

# The walk-state read gate held open
CLOCK_GATES_FILE_held_open := dnm_sched.sv
CLOCK_GATES_EDIT_held_open := s/\.read_clock_enable  (lane_step),/.read_clock_enable  (1'b1),/
# The completion's read left out of the read gate of context SRAM 2
CLOCK_GATES_FILE_missed_access := dnm_sched.sv
CLOCK_GATES_EDIT_missed_access := s/\.read_clock_enable  (ctx_read\[2\]),/.read_clock_enable  (lane_step \&\& grant_depth[2:1] == 2'd2),/
# The hash seed's gate held open
CLOCK_GATES_FILE_register_held_open := dnm_table.sv
CLOCK_GATES_EDIT_register_held_open := s/\.enable      (!rst_n || write_hash_seed),/.enable      (1'b1),/
# The NAMES_IN counter's gate without its clear
CLOCK_GATES_FILE_missed_clear := dnm_table.sv
CLOCK_GATES_EDIT_missed_clear := s/(!rst_n || clear_names || name_accepted)/(!rst_n || name_accepted)/
# Mutant 6 of the top's sign-off draw, which release 3.0's testbench let pass:
# the response gate's abandon term with request_seq_seen stuck at 0
CLOCK_GATES_FILE_survivor_6 := dnm_regs.sv
CLOCK_GATES_EDIT_survivor_6 := s/assign response_abandon = (request_seq_seen != answer_seq)/assign response_abandon = (1'b0 != answer_seq)/

clock-gates:
	@mkdir -p $(CLOCK_GATES_OUT)
	@python3 -B checks/xprop.py files --harness tests/clock_gates_tb.sv --out $(CLOCK_GATES_OUT)/files.f
	@sed -i 's|^rtl/|$(CLOCK_GATES_RTL)/|' $(CLOCK_GATES_OUT)/files.f
	@echo "+incdir+tb +incdir+tests" >> $(CLOCK_GATES_OUT)/files.f
	@failed=0; \
	for divider in $(CLOCK_GATES_DIVIDERS); do \
		log=$(CLOCK_GATES_OUT)/clock_gates_$$divider.log; \
		start=$$(date +%s%N); \
		if $(call sim_run,$(CLOCK_GATES_OUT)/files.f,clock_gates_tb,$$log,+seed=$(CLOCK_GATES_SEED) +divider=$$divider) && \
			grep -qx 'CLOCK GATES PASS' $$log; then \
			grep -h -E '^(GATE|COVER) ' $$log | sed 's/^/  /'; \
			echo "clock-gates: divider $$divider pass, $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
		else grep -h -m 8 -E '^(ERROR|BENCH FAIL)' $$log | sed 's/^/  /'; \
			grep -h -E '^(GATE FAIL|COVER FAIL|CLOCK GATES FAIL)' $$log | sed 's/^/  /'; \
			echo "clock-gates: divider $$divider FAIL, $$(( ($$(date +%s%N) - start) / 1000000 )) ms, log in $$log"; \
			failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "clock-gates: $$failed runs failed"; exit 1; fi; \
	echo "clock-gates: every run passed"

clock-gates-fault:
	@copy=$(CLOCK_GATES_OUT)/$(CLOCK_GATES_FAULT)/rtl; file=$(CLOCK_GATES_FILE_$(CLOCK_GATES_FAULT)); \
	if [ -z "$$file" ]; then echo "clock-gates-fault: no faulty copy named $(CLOCK_GATES_FAULT)"; exit 1; fi; \
	rm -rf $$copy && mkdir -p $$copy && cp rtl/*.sv $$copy/; \
	sed -i "$(CLOCK_GATES_EDIT_$(CLOCK_GATES_FAULT))" $$copy/$$file; \
	if [ "$$(diff rtl/$$file $$copy/$$file | grep -c '^>')" != 1 ]; then \
		echo "clock-gates-fault: the edit of $$file did not change exactly one line"; exit 1; fi; \
	echo "clock-gates-fault: $(CLOCK_GATES_FAULT), $$file:"; diff rtl/$$file $$copy/$$file | sed -n 's/^[<>]/ &/p'
	@$(MAKE) --no-print-directory clock-gates CLOCK_GATES_RTL=$(CLOCK_GATES_OUT)/$(CLOCK_GATES_FAULT)/rtl \
		CLOCK_GATES_OUT=$(CLOCK_GATES_OUT)/$(CLOCK_GATES_FAULT) CLOCK_GATES_DIVIDERS="$(CLOCK_GATES_DIVIDERS)"

.PHONY: clock-gates clock-gates-fault

# The same run on the routed netlists of both levels, with the
# kit's cell models, at CLOCK_GATES_NETLIST_DIVIDER. The probes sit on each
# gate cell's pins, since the top's hierarchy is flattened, and every gate is
# judged against its own ENA and SE pins. The edge SRAM gates are also judged
# against their stated enables, rebuilt from the partition ports, the other
# memory gates against the SRAM enable pins that stand for theirs, 16
# register gates against stated enables rebuilt from SRAM pins and registers
# kept by name, and the other gates with a reset term against the partition's
# reset port. CLOCK_GATES_NETLIST_FAULT names one of the faulty copies below,
# which clock-gates-netlist-fault writes with one sed and runs, and which
# must fail.
CLOCK_GATES_NETLIST_OUT ?= build/clock_gates_netlist
CLOCK_GATES_NETLIST ?= build/millau_dnm/final.v
CLOCK_GATES_PARTITION_NETLIST ?= build/dnm_bank/final.v
CLOCK_GATES_NETLIST_DIVIDER ?= 11
CLOCK_GATES_NETLIST_FAULT ?= ram0_open

# The partition's edge SRAM 0 gate with its enable tied to 1
CLOCK_GATES_NETLIST_LEVEL_ram0_open := partition
CLOCK_GATES_NETLIST_EDIT_ram0_open := /u_ram0\.u_clock_gate\.u_icg /,/;/s/\.ENA([^)]*)/.ENA(1'b1)/
# The hash seed's gate with its enable tied to 0
CLOCK_GATES_NETLIST_LEVEL_seed_closed := top
CLOCK_GATES_NETLIST_EDIT_seed_closed := /u_table\.u_hash_seed_gate\.u_icg /,/;/s/\.ENA([^)]*)/.ENA(1'b0)/
# The NAMES_IN gate on the RESULTS_OUT gate's enable net, whose name is
# that of release 4.0's top netlist (release 3.0's was _08396_)
CLOCK_GATES_NETLIST_LEVEL_names_wrong_net := top
CLOCK_GATES_NETLIST_EDIT_names_wrong_net := /u_table\.u_names_in_gate\.u_icg /,/;/s/\.ENA([^)]*)/.ENA(_08202_)/

clock-gates-netlist:
	@python3 -B checks/clock_gates_netlist.py --netlist $(CLOCK_GATES_NETLIST) \
		--partition-netlist $(CLOCK_GATES_PARTITION_NETLIST) --out $(CLOCK_GATES_NETLIST_OUT)
	@log=$(CLOCK_GATES_NETLIST_OUT)/clock_gates.log; \
	start=$$(date +%s%N); \
	if $(call sim_run,$(CLOCK_GATES_NETLIST_OUT)/clock_gates_netlist.f,clock_gates_netlist_tb,$$log,$(SIM_GATE_OPTIONS) \
		+seed=$(CLOCK_GATES_SEED) +divider=$(CLOCK_GATES_NETLIST_DIVIDER)) && grep -qx 'CLOCK GATES PASS' $$log; then \
		grep -h -E '^(GATE|COVER) |gate edges judged' $$log | sed 's/^/  /'; \
		echo "clock-gates-netlist: divider $(CLOCK_GATES_NETLIST_DIVIDER) pass, $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	else grep -h -m 8 -E '^(ERROR|BENCH FAIL)' $$log | sed 's/^/  /'; \
		grep -h -E '^(GATE FAIL|COVER FAIL|CLOCK GATES FAIL)' $$log | sed 's/^/  /'; \
		echo "clock-gates-netlist: divider $(CLOCK_GATES_NETLIST_DIVIDER) FAIL, $$(( ($$(date +%s%N) - start) / 1000000 )) ms, log in $$log"; \
		exit 1; fi

clock-gates-netlist-fault:
	@level=$(CLOCK_GATES_NETLIST_LEVEL_$(CLOCK_GATES_NETLIST_FAULT)); \
	if [ -z "$$level" ]; then echo "clock-gates-netlist-fault: no faulty copy named $(CLOCK_GATES_NETLIST_FAULT)"; exit 1; fi; \
	if [ $$level = partition ]; then original=$(CLOCK_GATES_PARTITION_NETLIST); else original=$(CLOCK_GATES_NETLIST); fi; \
	copy=$(CLOCK_GATES_NETLIST_OUT)/$(CLOCK_GATES_NETLIST_FAULT)/$$level.v; \
	mkdir -p $$(dirname $$copy) && sed "$(CLOCK_GATES_NETLIST_EDIT_$(CLOCK_GATES_NETLIST_FAULT))" $$original > $$copy; \
	if [ "$$(diff $$original $$copy | grep -c '^>')" != 1 ]; then \
		echo "clock-gates-netlist-fault: the edit of $$original did not change exactly one line"; exit 1; fi; \
	echo "clock-gates-netlist-fault: $(CLOCK_GATES_NETLIST_FAULT), $$original:"; diff $$original $$copy | sed -n 's/^[<>]/ &/p'
	@copy=$(CLOCK_GATES_NETLIST_OUT)/$(CLOCK_GATES_NETLIST_FAULT); \
	if [ $(CLOCK_GATES_NETLIST_LEVEL_$(CLOCK_GATES_NETLIST_FAULT)) = partition ]; then \
		netlists="CLOCK_GATES_PARTITION_NETLIST=$$copy/partition.v"; else netlists="CLOCK_GATES_NETLIST=$$copy/top.v"; fi; \
	$(MAKE) --no-print-directory clock-gates-netlist $$netlists CLOCK_GATES_NETLIST_OUT=$$copy/run

.PHONY: clock-gates-netlist clock-gates-netlist-fault

# A core reset alone while idle, with the fence pending and the table
# controller's counters counting, after which the gated register groups must
# hold their reset values. GATED_RESET_RTL points the RTL list at another
# folder. GATED_RESET_FAULT names one of the faulty copies below, which
# gated-reset-fault writes from rtl/ with one sed and runs, and which must fail.
GATED_RESET_OUT ?= build/gated_reset
GATED_RESET_RTL ?= rtl
GATED_RESET_SEED ?= 1
GATED_RESET_FAULT ?= fence

# The fence mask keeps its value in reset
GATED_RESET_FILE_fence := dnm_table.sv
GATED_RESET_EDIT_fence := s/fence_slots <= '0;/fence_slots <= fence_slots;/
# NAMES_IN keeps its count in reset
GATED_RESET_FILE_counter := dnm_table.sv
GATED_RESET_EDIT_counter := /if (!rst_n) begin/{n;s/names_in <= '0;/names_in <= names_in;/}
# The EDGE0_LO gate without the core reset
GATED_RESET_FILE_reset_term := dnm_table.sv
GATED_RESET_EDIT_reset_term := s/\.enable      (!rst_n || write_edge0_lo),/.enable      (write_edge0_lo),/

gated-reset:
	@mkdir -p $(GATED_RESET_OUT)
	@python3 -B checks/xprop.py files --harness tests/gated_reset_tb.sv --out $(GATED_RESET_OUT)/files.f
	@sed -i 's|^rtl/|$(GATED_RESET_RTL)/|' $(GATED_RESET_OUT)/files.f
	@echo "+incdir+tb +incdir+tests" >> $(GATED_RESET_OUT)/files.f
	@log=$(GATED_RESET_OUT)/gated_reset.log; \
	start=$$(date +%s%N); \
	if $(call sim_run,$(GATED_RESET_OUT)/files.f,gated_reset_tb,$$log,+seed=$(GATED_RESET_SEED)) && \
		grep -qx 'GATED RESET PASS' $$log; then \
		grep -h -E 'fence pending|first beat taken' $$log | sed 's/^/  /'; \
		echo "gated-reset: pass, $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	else grep -h -m 10 -E '^(ERROR|BENCH FAIL|GATED RESET FAIL)' $$log | sed 's/^/  /'; \
		echo "gated-reset: FAIL, $$(( ($$(date +%s%N) - start) / 1000000 )) ms, log in $$log"; exit 1; fi

gated-reset-fault:
	@copy=$(GATED_RESET_OUT)/$(GATED_RESET_FAULT)/rtl; file=$(GATED_RESET_FILE_$(GATED_RESET_FAULT)); \
	if [ -z "$$file" ]; then echo "gated-reset-fault: no faulty copy named $(GATED_RESET_FAULT)"; exit 1; fi; \
	rm -rf $$copy && mkdir -p $$copy && cp rtl/*.sv $$copy/; \
	sed -i "$(GATED_RESET_EDIT_$(GATED_RESET_FAULT))" $$copy/$$file; \
	if [ "$$(diff rtl/$$file $$copy/$$file | grep -c '^>')" != 1 ]; then \
		echo "gated-reset-fault: the edit of $$file did not change exactly one line"; exit 1; fi; \
	echo "gated-reset-fault: $(GATED_RESET_FAULT), $$file:"; diff rtl/$$file $$copy/$$file | sed -n 's/^[<>]/ &/p'
	@$(MAKE) --no-print-directory gated-reset GATED_RESET_RTL=$(GATED_RESET_OUT)/$(GATED_RESET_FAULT)/rtl \
		GATED_RESET_OUT=$(GATED_RESET_OUT)/$(GATED_RESET_FAULT)

.PHONY: gated-reset gated-reset-fault

# Mutants of release 2.1's sign-off draw that the benches could not catch,
# proved to change no output of the top. Since release 3.0 mutant 94's
# register stands behind its own clock gate, the mutant then never loads it
# and the bench catches it, so its case is left out of the list and
# MUTANT_CASE=mutant_94 shows it not equal. Each case is a patch in tests/cases/ applied
# to a copy of the RTL, and the copy is proved equal to the RTL in the top
# with the listed units cut at their ports. A masked unit is cut with one
# port compared only in the lanes whose valid bit is set, and readers_106
# proves that both readers of complete_slot use it only then. MUTANT_CASE
# runs one case, a bad one too, in the scope named by the first two words
# of its name.
MUTANT_OUT ?= build/mutant_proofs
MUTANT_PROOFS := mutant_106 readers_106
MUTANT_CUT_mutant_94 := dnm_resets dnm_front dnm_sched dnm_station dnm_bank
MUTANT_CUT_mutant_106 := dnm_resets dnm_front dnm_regs dnm_table dnm_complete
MUTANT_MASK_mutant_106 := dnm_complete.complete_slot:complete_valid dnm_table.complete_slot:complete_valid
MUTANT_CUT_readers_106 := dnm_resets dnm_front dnm_regs dnm_sched dnm_station dnm_bank
MUTANT_TIMEOUT ?= 900
MUTANT_CASE ?= mutant_94
MUTANT_SCOPE = $(subst $(eval) ,_,$(wordlist 1,2,$(subst _, ,$(MUTANT_CASE))))
MUTANT_CUT = $(MUTANT_CUT_$(MUTANT_SCOPE))
MUTANT_MASK = $(MUTANT_MASK_$(MUTANT_SCOPE))
MUTANT_COPY = $(MUTANT_OUT)/$(MUTANT_CASE)/copy
TOP_RTL_FILES = $(shell tclsh flow/common/rtl_files.tcl design.json)

mutant-proofs:
	@failed=0; \
	for case in $(MUTANT_PROOFS); do \
		$(MAKE) --no-print-directory mutant-proof MUTANT_CASE=$$case || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "mutant-proofs: $$failed cases not proved"; exit 1; fi; \
	echo "mutant-proofs: every case proved"

# The mutated copy of the RTL, written afresh
mutant-copy:
	@rm -rf $(MUTANT_COPY) && mkdir -p $(MUTANT_COPY) && cp -r rtl $(MUTANT_COPY)/
	@patch -s -p1 -d $(MUTANT_COPY) < tests/cases/$(MUTANT_CASE).patch

mutant-proof: mutant-copy
	@test -n "$(MUTANT_CUT)" || { echo "$(MUTANT_CASE): no scope $(MUTANT_SCOPE)"; exit 1; }
	@dir=$(MUTANT_OUT)/$(MUTANT_CASE); \
	start=$$(date +%s%N); \
	MUTANT_FILES="$(TOP_RTL_FILES)" MUTANT_CUT="$(MUTANT_CUT)" MUTANT_MASK="$(MUTANT_MASK)" \
		MUTANT_RTL=$(MUTANT_COPY) MUTANT_OUT=$$dir \
		yosys -c tests/mutant_proof.tcl > $$dir/miter.log 2>&1 || \
		{ echo "  $(MUTANT_CASE): FAIL, no miter, log in $$dir/miter.log"; grep -m 5 ERROR $$dir/miter.log; exit 1; }; \
	timeout $(MUTANT_TIMEOUT) yosys-abc -c "read_aiger $$dir/miter.aig; strash; print_stats; dprove -v" > $$dir/proof.log 2>&1; \
	status=$$?; \
	time="$$(( ($$(date +%s%N) - start) / 1000000000 )) s"; \
	if grep -q '^Networks are equivalent' $$dir/proof.log; then \
		echo "  $(MUTANT_CASE): equal, $$time"; \
	elif grep -qi 'Networks are not equivalent' $$dir/proof.log; then \
		echo "  $(MUTANT_CASE): FAIL, not equal, $$time, log in $$dir/proof.log"; \
		grep -h -m 1 -o 'asserted in frame [0-9]*' $$dir/proof.log | sed 's/^/    miter output /'; exit 1; \
	else echo "  $(MUTANT_CASE): FAIL, undecided (exit $$status), $$time, log in $$dir/proof.log"; exit 1; fi

.PHONY: mutant-proofs mutant-proof mutant-copy

PROJECT_CHECKS := "check-partition-utilization BLOCK=dnm_bank" "check-slvt-share" \
	"check-channels BLOCK=millau_dnm" "check-spine-density BLOCK=millau_dnm" \
	"check-port-budgets BLOCK=millau_dnm" "check-xprop" \
	"check-scan-shift BLOCK=dnm_bank" "check-scan-shift BLOCK=millau_dnm"

project-checks:
	@passed=0; failed=0; \
	for step in $(PROJECT_CHECKS); do \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); fi; \
	done; \
	echo "project checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: project-checks check-partition-utilization check-channels check-spine-density \
	check-port-budgets check-slvt-share check-xprop check-xprop-fault check-scan-shift

# ------------------------------------------------------------------------------
# Whole sign-off: both levels from a clean checkout to GDS, then every check
# ------------------------------------------------------------------------------

SIGNOFF_STEPS := signoff-bank signoff-top signoff-flat signoff-pll project-checks

# Options of the sign-off runs, --record or --release for example
SIGNOFF_OPTIONS ?=

signoff-bank:
	$(MAKE) --no-print-directory finish views BLOCK=dnm_bank
	$(MAKE) --no-print-directory frozen-base BLOCK=dnm_bank
	signoff run signoff/dnm_bank.toml $(SIGNOFF_OPTIONS)
signoff-top:
	$(MAKE) --no-print-directory finish BLOCK=millau_dnm
	$(MAKE) --no-print-directory frozen-base BLOCK=millau_dnm
	signoff run signoff/millau_dnm.toml $(SIGNOFF_OPTIONS)
signoff-flat:
	$(MAKE) --no-print-directory flat-timing BLOCK=millau_dnm
signoff-pll:
	$(MAKE) --no-print-directory pll-check BLOCK=millau_dnm

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: signoff $(SIGNOFF_STEPS)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Views of both levels and the PLL for chip integration, in one folder with a
# manifest of the runs they come from. The folder is written afresh each time.
HANDOFF_OUT ?= build/handoff
HANDOFF_MODES := func shift
HANDOFF_PARTITION := dnm_bank
HANDOFF_TOP := millau_dnm
HANDOFF_ARGUMENTS = --out $(HANDOFF_OUT) --partition $(HANDOFF_PARTITION) --top $(HANDOFF_TOP) --macro pll_1g \
	--release $(LAYOUT_RELEASE)

handoff:
	@$(MAKE) --no-print-directory finish views BLOCK=$(HANDOFF_PARTITION)
	@$(MAKE) --no-print-directory finish BLOCK=$(HANDOFF_TOP)
	@$(MAKE) --no-print-directory handoff-views
	@$(MAKE) --no-print-directory handoff-check

# Views from the layouts as they stand, without building them
handoff-views:
	@python3 -B flow/common/handoff.py collect $(HANDOFF_ARGUMENTS)
	@$(MAKE) --no-print-directory handoff-constraints BLOCK=$(HANDOFF_PARTITION)
	@$(MAKE) --no-print-directory handoff-constraints BLOCK=$(HANDOFF_TOP)
	@$(MAKE) --no-print-directory handoff-budgets BLOCK=$(HANDOFF_TOP)

handoff-check:
	@rm -f $(HANDOFF_OUT)/manifest.csv
	@python3 -B checks/view_ports.py --cell $(HANDOFF_PARTITION) \
		--lef $(HANDOFF_OUT)/$(HANDOFF_PARTITION)/$(HANDOFF_PARTITION).lef \
		--liberty $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_OUT)/$(HANDOFF_PARTITION)/$(HANDOFF_PARTITION)_$(corner).lib) \
		--netlist $(HANDOFF_OUT)/$(HANDOFF_PARTITION)/$(HANDOFF_PARTITION).v \
		--top-netlist $(HANDOFF_OUT)/$(HANDOFF_TOP)/$(HANDOFF_TOP).v
	@python3 -B flow/common/handoff.py manifest $(HANDOFF_ARGUMENTS) --rules $(PLATFORM_DIR)/rcx_patterns.rules

# Each mode's constraints, read on the routed block with its parasitics and
# written with the port budgets resolved to a register clock pin
handoff-constraints:
	@for mode in $(HANDOFF_MODES); do \
		log=$(HANDOFF_OUT)/logs/constraints_$(TOP)_$$mode.log; \
		echo "hand-off: $(TOP) constraints, $$mode mode, log in $$log"; \
		FLOW_SDC=sdc/$(TOP)_$$mode.sdc HANDOFF_SDC=$(HANDOFF_OUT)/$(TOP)/$(TOP)_$$mode.sdc \
			$(call pnr_run,flow/common/handoff.tcl,$$log) || \
			{ grep -E 'ERROR' $$log | tail -n 5; exit 1; }; \
	done

# The partition's budgets, with the outside delay estimated at each copy from
# the top's layout and the partition's abstract as handed off
handoff-budgets:
	@echo "hand-off: $(PARTITION) port budgets, log in $(HANDOFF_OUT)/logs/port_budgets.log"
	@python3 -B checks/port_budgets.py --def $(BUILD)/final.def --partition $(PARTITION) \
		--lef $(filter-out %/$(PARTITION).lef,$(LEF_FILES)) $(HANDOFF_OUT)/$(PARTITION)/$(PARTITION).lef \
		> $(HANDOFF_OUT)/logs/port_budgets.log 2>&1; \
	python3 -B flow/common/handoff.py budgets $(HANDOFF_ARGUMENTS) \
		--measured $(HANDOFF_OUT)/logs/port_budgets.log --status $$?

.PHONY: handoff handoff-views handoff-check handoff-constraints handoff-budgets

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------

SIGNOFF_OUT := build/signoff

ci-lock-top:
	signoff run signoff/millau_dnm.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/millau_dnm.ci
ci-lock-bank:
	signoff run signoff/dnm_bank.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/dnm_bank.ci
ci-flow-bank:
	$(MAKE) --no-print-directory ci-flow BLOCK=dnm_bank
ci-early-bank:
	$(MAKE) --no-print-directory place BLOCK=dnm_bank
	signoff run signoff/dnm_bank.toml --early build/dnm_bank/place.def
ci-floorplan-check:
	$(MAKE) --no-print-directory place floorplan-check BLOCK=dnm_bank
ci-early-top:
	$(MAKE) --no-print-directory views BLOCK=dnm_bank
	$(MAKE) --no-print-directory synth BLOCK=millau_dnm
	signoff run signoff/millau_dnm.toml --early build/millau_dnm/synth.v
ci-top-floorplan:
	$(MAKE) --no-print-directory views BLOCK=dnm_bank
	$(MAKE) --no-print-directory place top-floorplan-check BLOCK=millau_dnm
ci-bench:
	$(MAKE) --no-print-directory bench
ci-speed-grade:
	$(MAKE) --no-print-directory speed-grade
ci-full-buckets:
	$(MAKE) --no-print-directory full-buckets
ci-mutant-proofs:
	$(MAKE) --no-print-directory mutant-proofs
ci-reset-hazards:
	$(MAKE) --no-print-directory reset-hazards
ci-clock-gates:
	$(MAKE) --no-print-directory clock-gates
ci-gated-reset:
	$(MAKE) --no-print-directory gated-reset

CI_STEPS := ci-flow-bank ci-floorplan-check ci-early-bank ci-early-top ci-top-floorplan \
	ci-lock-bank ci-lock-top ci-bench ci-speed-grade ci-full-buckets ci-reset-hazards ci-mutant-proofs \
	ci-clock-gates ci-gated-reset

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: ci $(CI_STEPS)
