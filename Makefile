# ============================================================
# Makefile    Swiftlet-DPE build, layout flow and checks
# ============================================================

# ------------------------------------------------------------
# Release
# ------------------------------------------------------------

# RELEASE selects its file in make/: the build folder, the sources, the
# change files, the sign-off configuration and the flow's release variables.
# The folders below are shared because later releases start from earlier ones.
RELEASE         ?= 1.0
SAT_RANGE_BUILD := build/swiftlet_dpe_sat_range
SAT_RANGE_SRC   := $(SAT_RANGE_BUILD)/src
GRADE_BUILD     := build/swiftlet_dpe_1250
SPARE_BUILD     := build/swiftlet_dpe_spare
SAT_AMP_BUILD   := build/swiftlet_dpe_sat_amp
SAT_AMP_SRC     := $(SAT_AMP_BUILD)/src
RECOVERY_BUILD  := build/swiftlet_dpe_recovery
RELEASE_10_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

RELEASE_FILE := make/release-$(RELEASE).mk
ifeq ($(wildcard $(RELEASE_FILE)),)
$(error RELEASE must be 1.0, 1.1, 1.2, 1.3, 1.4 or 1.5)
endif
include $(RELEASE_FILE)

include tools/tools.mk
include tools/sim.mk
include flow/config.mk
include make/chains.mk

SHELL := /bin/bash

export BUILD_DIR FLOW_HOME

FLOW_SDC  := constraints/$(DESIGN).func.sdc
SHIFT_SDC := constraints/$(DESIGN).shift.sdc
SIGNOFF  := $(or $(SIGNOFF_CONFIG),signoff/$(DESIGN).toml)

# ------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------

# A stage reruns when the checksums of its inputs change, whatever their
# dates. The stamp is rewritten only when the list of sums differs, so an
# unchanged input leaves the stage alone. The sums go to a file of the
# shell's own, because make calls of several releases can stamp the same
# shared sources at once.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

# Each stage logs to its own folder and adds its wall time to runtimes.txt.
define run_stage
	@mkdir -p $(BUILD_DIR)/$(1)
	@echo "$(1): running, log in $(BUILD_DIR)/$(1)/$(1).log"
	@start=$$(date +%s); \
	$(2) > $(BUILD_DIR)/$(1)/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s exit $$status" | tee -a $(BUILD_DIR)/runtimes.txt; \
	if [ $$status -ne 0 ]; then tail -n 20 $(BUILD_DIR)/$(1)/$(1).log; fi; \
	exit $$status
endef

.PHONY: FORCE
FORCE:

# Checks, tables, pictures and views read the layout as it was built and
# never build it. Each stops when a file that it reads is missing, or when
# the inputs of a built stage differ from those it was built from.
define need_built
	@for file in $(1); do \
	    [ -e $$file ] || { echo "$$file is not built: run make final$(if $(filter-out 1.0,$(RELEASE)), RELEASE=$(RELEASE))"; exit 1; }; \
	done
	@for stamp in $(wildcard $(BUILD_DIR)/stamps/*.sha256); do \
	    sha256sum --check --quiet --strict $$stamp > /dev/null 2>&1 \
	        || { echo "$$stamp: the stage's inputs changed since it ran: run make final"; exit 1; }; \
	done
endef

# ------------------------------------------------------------
# Release variables of the flow
# ------------------------------------------------------------

# The stages read these from the environment, so their values are an input
# of each stage that reads them, written to a file whose content is stamped.
FLOW_VARS := $(BUILD_DIR)/stamps/flow_vars.txt

# Placement reads the spare groups alone, so a margin leaves it be.
PLACE_VARS := $(BUILD_DIR)/stamps/place_vars.txt

$(PLACE_VARS): FORCE
	@mkdir -p $(@D)
	@printf '%s\n' 'SPARE_GROUPS=$(SPARE_GROUPS)' > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# Variables that only release 1.5 sets are written only where set, so that
# the stamps of the earlier releases stay as they were.
RELEASE_15_VARS := $(if $(filter-out 0,$(SCAN_REORDER)),'SCAN_REORDER=$(SCAN_REORDER)') \
                   $(if $(filter-out router,$(ROUTE_HOOK_EXTRACTOR)),'ROUTE_HOOK_EXTRACTOR=$(ROUTE_HOOK_EXTRACTOR)') \
                   $(if $(HOLD_CELLS),'HOLD_CELLS=$(HOLD_CELLS)')

$(FLOW_VARS): FORCE
	@mkdir -p $(@D)
	@printf '%s\n' 'SETUP_MARGIN=$(SETUP_MARGIN)' 'SETUP_TARGET=$(SETUP_TARGET)' 'HOLD_MARGIN=$(HOLD_MARGIN)' \
	    'HOLD_TARGET=$(HOLD_TARGET)' 'HOLD_SETUP_MARGIN=$(HOLD_SETUP_MARGIN)' 'SPARE_GROUPS=$(SPARE_GROUPS)' \
	    'SPEF_EXTRACTOR=$(SPEF_EXTRACTOR)' $(RELEASE_15_VARS) > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# ------------------------------------------------------------
# Floorplan, scan swap and power grid
# ------------------------------------------------------------

FLOORPLAN_DEF := $(BUILD_DIR)/floorplan/$(DESIGN).def
SCAN_DB       := $(BUILD_DIR)/scan/$(DESIGN).odb
PDN_DB        := $(BUILD_DIR)/pdn/$(DESIGN).odb
GLOBAL_DB     := $(BUILD_DIR)/global/$(DESIGN).odb
PLACED_DB     := $(BUILD_DIR)/place/$(DESIGN).odb
PLACED_DEF    := $(BUILD_DIR)/place/$(DESIGN).def

$(BUILD_DIR)/stamps/floorplan.sha256: $(SYNTH_NETLIST) flow/setup.tcl flow/floorplan.tcl flow/scan.tcl $(PIN_DEF) FORCE
	$(content_stamp)

$(FLOORPLAN_DEF) $(SCAN_DB) &: $(BUILD_DIR)/stamps/floorplan.sha256
	$(call run_stage,floorplan,NETLIST=$(SYNTH_NETLIST) PIN_DEF=$(PIN_DEF) $(PNR_TOOL) -exit flow/floorplan.tcl)

ifdef PIN_DEF
$(PIN_DEF):
	$(MAKE) --no-print-directory floorplan RELEASE=1.0
endif

$(BUILD_DIR)/stamps/pdn.sha256: $(SCAN_DB) flow/setup.tcl flow/pdn.tcl FORCE
	$(content_stamp)

$(PDN_DB): $(BUILD_DIR)/stamps/pdn.sha256
	$(call run_stage,pdn,$(PNR_TOOL) -exit flow/pdn.tcl)

.PHONY: floorplan
floorplan: $(PDN_DB)

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------

$(BUILD_DIR)/stamps/place.sha256: $(PDN_DB) $(FLOW_SDC) flow/setup.tcl flow/scan.tcl flow/place.tcl flow/spares.tcl \
        $(PLACE_VARS) FORCE
	$(content_stamp)

$(PLACED_DB) $(PLACED_DEF) $(GLOBAL_DB) &: $(BUILD_DIR)/stamps/place.sha256
	$(call run_stage,place,SDC=$(FLOW_SDC) $(PNR_TOOL) -exit flow/place.tcl)

.PHONY: place
place: $(PLACED_DB)

# ------------------------------------------------------------
# Clock trees and timing repair
# ------------------------------------------------------------

CTS_DB := $(BUILD_DIR)/cts/$(DESIGN).odb

# The tool include and its hook file hold options and steps of the stages
# below, so both count among their inputs.
STAGE_TOOLS := tools/tools.mk flow/hooks.tcl $(PNR_HOOKS)

$(BUILD_DIR)/stamps/cts.sha256: $(PLACED_DB) $(FLOW_SDC) $(SHIFT_SDC) flow/setup.tcl flow/modes.tcl flow/cts.tcl \
        flow/scan.tcl flow/scan_reorder.tcl $(STAGE_TOOLS) $(FLOW_VARS) FORCE
	$(content_stamp)

$(CTS_DB): $(BUILD_DIR)/stamps/cts.sha256
	$(call run_stage,cts,SDC=$(FLOW_SDC) SHIFT_SDC=$(SHIFT_SDC) $(PNR_TOOL) -exit flow/cts.tcl)

.PHONY: cts
cts: $(CTS_DB)

# Bad chains made on a tree database with spare cells after the scan
# reorder: a synchronizer pair split, a leaf taken in two runs, a chain of
# 1,002 flops, unbalanced chains, a clk_pix flop on a clk_core chain, a
# spare flop on a chain and a scan_out gate left on the second-last flop.
# The reorder's check must pass the good chains and find each fault.
SCAN_REORDER_DB       ?= $(BUILD_DIR)/cts/$(DESIGN).tree.odb
SCAN_REORDER_CASE_DIR := $(BUILD_DIR)/tests/scan_reorder

.PHONY: test-check-scan-reorder
test-check-scan-reorder:
	$(call need_built,$(SCAN_REORDER_DB))
	@[ "$(SPARE_GROUPS)" -gt 0 ] || { echo "test-check-scan-reorder: release $(RELEASE) has no spare flop"; exit 1; }
	@mkdir -p $(SCAN_REORDER_CASE_DIR)
	@TREE_DB=$(SCAN_REORDER_DB) SDC=$(FLOW_SDC) REPORT_DIR=$(SCAN_REORDER_CASE_DIR) \
	    $(PNR_TOOL) -exit tests/cases/scan_reorder_case.tcl > $(SCAN_REORDER_CASE_DIR)/case.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) ' $(SCAN_REORDER_CASE_DIR)/case.log; \
	if [ $$status -ne 0 ]; then tail -n 5 $(SCAN_REORDER_CASE_DIR)/case.log; fi; \
	exit $$status

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------

ROUTED_DB := $(BUILD_DIR)/route/$(DESIGN).odb

ifdef ECO_START

# A later release starts from the final database of 1.0, which takes the
# place of the routed stage. The 1.0 layout is built first where missing.
START_FILES := $(addprefix $(ECO_START)/$(DESIGN).,odb def v spef)

$(START_FILES):
	$(MAKE) --no-print-directory final RELEASE=$(or $(ECO_START_RELEASE),1.0)

$(BUILD_DIR)/stamps/route.sha256: $(START_FILES) FORCE
	$(content_stamp)

$(ROUTED_DB): $(BUILD_DIR)/stamps/route.sha256
	@mkdir -p $(@D)
	cp $(START_FILES) $(@D)/

else

# With the hook on the flow's extraction (release 1.5), a second session
# reads the modes on the extracted wires and repairs again.
ROUTE_SESSION := $(if $(filter flow,$(ROUTE_HOOK_EXTRACTOR)),flow/route_session.tcl)

$(BUILD_DIR)/stamps/route.sha256: $(CTS_DB) $(FLOW_SDC) $(SHIFT_SDC) flow/setup.tcl flow/modes.tcl flow/route.tcl \
        flow/extract.tcl $(ROUTE_SESSION) $(STAGE_TOOLS) $(FLOW_VARS) FORCE
	$(content_stamp)

$(ROUTED_DB): $(BUILD_DIR)/stamps/route.sha256
	$(call run_stage,route,SDC=$(FLOW_SDC) SHIFT_SDC=$(SHIFT_SDC) $(PNR_TOOL) -exit flow/route.tcl)
	$(if $(ROUTE_SESSION),$(call run_stage,route_session,SDC=$(FLOW_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	    $(PNR_TOOL) -exit $(ROUTE_SESSION)))

endif

.PHONY: route
route: $(ROUTED_DB)

# ------------------------------------------------------------
# Layout changes on the routed database
# ------------------------------------------------------------

# The change files in ECO_DIR apply in the order of their names. With none
# the routed views pass through unchanged. Each mode is then timed at SS
# and FF, one corner to a session.
ECO_DIR     ?= eco
ECO_SCRIPT  ?= flow/eco.tcl
ECO_CHANGES := $(sort $(wildcard $(ECO_DIR)/*.tcl))
ECO_DB      := $(BUILD_DIR)/eco/$(DESIGN).odb
ECO_NETLIST := $(BUILD_DIR)/eco/$(DESIGN).v
ECO_SPEF    := $(BUILD_DIR)/eco/$(DESIGN).spef
ECO_TIMING  := $(BUILD_DIR)/eco/timing.rpt

# A metal-only change (ECO_SCRIPT=flow/metal_eco.tcl) runs in four steps:
# the edit, a route of the touched nets alone in a session from the
# patched DEF, the splice of their wiring into that DEF, and the checks
# and views of the result.
ifeq ($(ECO_SCRIPT),flow/metal_eco.tcl)
ECO_EXTRA := flow/metal_route.tcl flow/splice_def.py flow/metal_load.tcl flow/extract.tcl

define eco_commands
	$(call run_stage,eco,ECO_DIR=$(ECO_DIR) $(PNR_TOOL) -exit flow/metal_eco.tcl)
	$(call run_stage,eco_route,$(PNR_TOOL) -exit flow/metal_route.tcl)
	$(call run_stage,eco_splice,python3 flow/splice_def.py --patched $(BUILD_DIR)/eco/patched.def \
	    --routed $(BUILD_DIR)/eco/routed.def --touched $(BUILD_DIR)/eco/touched.txt \
	    --out $(BUILD_DIR)/eco/spliced.def)
	$(call run_stage,eco_load,SDC=$(FLOW_SDC) SHIFT_SDC=$(SHIFT_SDC) $(PNR_TOOL) -exit flow/metal_load.tcl)
endef
else
ECO_EXTRA :=

define eco_commands
	$(call run_stage,eco,ECO_DIR=$(ECO_DIR) SDC=$(FLOW_SDC) SHIFT_SDC=$(SHIFT_SDC) $(PNR_TOOL) -exit $(ECO_SCRIPT))
endef
endif

# Leakage recovery, where a release sets RECOVER_STAGE: SLVT cells of the
# routed database go to their LVT twins as slack allows, in a stage of its
# own that the change stage then starts from.
ifdef RECOVER_STAGE
RECOVER_DB := $(BUILD_DIR)/recover/$(DESIGN).odb

$(BUILD_DIR)/stamps/recover.sha256: $(ROUTED_DB) $(FLOW_SDC) $(SHIFT_SDC) flow/setup.tcl flow/modes.tcl \
        flow/recover.tcl flow/leakage_tt.tcl scripts/slvt_share.tcl $(FLOW_VARS) FORCE
	$(content_stamp)

$(RECOVER_DB): $(BUILD_DIR)/stamps/recover.sha256
	$(call run_stage,recover,SDC=$(FLOW_SDC) SHIFT_SDC=$(SHIFT_SDC) $(PNR_TOOL) -exit flow/recover.tcl)

.PHONY: recover
recover: $(RECOVER_DB)

ECO_INPUT_DB := $(RECOVER_DB)
export ECO_FROM := recover
else
ECO_INPUT_DB := $(ROUTED_DB)
endif

$(BUILD_DIR)/stamps/eco.sha256: $(ECO_INPUT_DB) $(ECO_CHANGES) $(FLOW_SDC) $(SHIFT_SDC) flow/setup.tcl flow/modes.tcl \
        $(ECO_SCRIPT) $(ECO_EXTRA) flow/eco_timing.tcl $(STAGE_TOOLS) FORCE
	$(content_stamp)

$(ECO_DB) $(ECO_NETLIST) $(ECO_SPEF) &: $(BUILD_DIR)/stamps/eco.sha256
	$(eco_commands)
	@rm -f $(ECO_TIMING)
	@start=$$(date +%s); \
	for mode in func shift; do for corner in ss ff; do \
	    MODE=$$mode CORNER=$$corner DB=$(ECO_DB) SPEF=$(ECO_SPEF) SDC=constraints/$(DESIGN).$$mode.sdc \
	        REPORT=$(BUILD_DIR)/eco/timing_$${mode}_$$corner.rpt $(PNR_TOOL) -exit flow/eco_timing.tcl \
	        > $(BUILD_DIR)/eco/timing_$${mode}_$$corner.log 2>&1 \
	        || { tail -n 20 $(BUILD_DIR)/eco/timing_$${mode}_$$corner.log; exit 1; }; \
	    head -n 1 $(BUILD_DIR)/eco/timing_$${mode}_$$corner.rpt >> $(ECO_TIMING); \
	done; done; \
	echo "eco_timing $$(( $$(date +%s) - start )) s exit 0" >> $(BUILD_DIR)/runtimes.txt
	@cat $(ECO_TIMING)

.PHONY: eco
eco: $(ECO_DB)

# Each case is a change list that must stop the stage. A buffer fixed on
# top of a flop must fail the placement check and leave router violations,
# and a change that names a missing cell must stop the run before anything
# is placed. Neither may leave a database for the final stage.
ECO_CASES := eco_overlap eco_missing

.PHONY: test-check-eco
test-check-eco:
	$(call need_built,$(ROUTED_DB))
	@status=0; \
	for case in $(ECO_CASES); do \
	    dir=$(BUILD_DIR)/tests/$$case; rm -rf $$dir; mkdir -p $$dir; ln -s ../../route $$dir/route; \
	    ECO_DIR=tests/cases/$$case BUILD_DIR=$$dir SDC=$(FLOW_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	        $(PNR_TOOL) -exit flow/eco.tcl > $$dir/eco.log 2>&1 \
	        && { echo "$$case: the stage passed a bad change"; status=1; }; \
	    [ ! -e $$dir/eco/$(DESIGN).odb ] || { echo "$$case: a database was left for the final stage"; status=1; }; \
	    grep -H '^eco: FAIL' $$dir/eco.log; \
	done; \
	grep -q '^eco: FAIL placement' $(BUILD_DIR)/tests/eco_overlap/eco.log || status=1; \
	grep -q '^eco: FAIL router' $(BUILD_DIR)/tests/eco_overlap/eco.log || status=1; \
	grep -q '^eco: applying 01_missing_cell.tcl' $(BUILD_DIR)/tests/eco_missing/eco.log || status=1; \
	! grep -q 'cells added or resized' $(BUILD_DIR)/tests/eco_missing/eco.log || status=1; \
	exit $$status

# Equivalence of the changed netlist against the RTL
.PHONY: equiv-eco
equiv-eco:
	$(call need_built,$(ECO_NETLIST))
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_NETLIST) EQUIV_DIR=$(BUILD_DIR)/equiv_eco

# ------------------------------------------------------------
# Leakage recovery
# ------------------------------------------------------------

# Each case must stop the recovery stage (flow/recover.tcl) and leave no
# database for the next stage: a setup goal and a slew limit that the routed
# database misses, and a route stage without its SPEF. The leakage figure
# must fail on a missing layout.
RECOVER_TESTS := $(BUILD_DIR)/tests

.PHONY: test-check-recover
test-check-recover:
	$(call need_built,$(ROUTED_DB))
	@status=0; \
	rm -rf $(RECOVER_TESTS)/recover_goal $(RECOVER_TESTS)/recover_spef; \
	mkdir -p $(RECOVER_TESTS)/recover_goal $(RECOVER_TESTS)/recover_spef/route; \
	ln -s ../../route $(RECOVER_TESTS)/recover_goal/route; \
	for suffix in odb def v; do ln -s ../../../route/$(DESIGN).$$suffix $(RECOVER_TESTS)/recover_spef/route/; done; \
	for case in recover_goal recover_spef; do \
	    dir=$(RECOVER_TESTS)/$$case; \
	    RECOVER_SETUP_GOAL=$$([ $$case = recover_goal ] && echo 1000) BUILD_DIR=$$dir \
	        SDC=$$([ $$case = recover_goal ] && echo tests/cases/recover_slew.sdc || echo $(FLOW_SDC)) \
	        SHIFT_SDC=$(SHIFT_SDC) $(PNR_TOOL) -exit flow/recover.tcl > $$dir/recover.log 2>&1 \
	        && { echo "$$case: the stage passed a bad input"; status=1; }; \
	    [ ! -e $$dir/recover/$(DESIGN).odb ] || { echo "$$case: a database was left for the next stage"; status=1; }; \
	    grep -H -m 1 '^Error' $$dir/recover.log; \
	done; \
	grep -q '^Error: .*recover: FAIL [1-9][0-9]* slew or capacitance violations; setup [0-9.]* ps in ss, under 1000.00 ps' \
	    $(RECOVER_TESTS)/recover_goal/recover.log || status=1; \
	[ -e $(RECOVER_TESTS)/recover_goal/recover/recover.rpt ] || status=1; \
	grep -q '^Error: .*recover: .*$(DESIGN).spef is missing' $(RECOVER_TESTS)/recover_spef/recover.log || status=1; \
	LAYOUT=$(RECOVER_TESTS)/recover_spef/missing.odb $(PNR_TOOL) -exit flow/leakage_tt.tcl \
	    > $(RECOVER_TESTS)/recover_spef/leakage.log 2>&1 \
	    && { echo "leakage: a missing layout gave a figure"; status=1; }; \
	grep -H -m 1 '^Error' $(RECOVER_TESTS)/recover_spef/leakage.log; \
	exit $$status

# ------------------------------------------------------------
# Fill, final views and GDS
# ------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE   ?= python3

FINAL_DB   := $(BUILD_DIR)/final/$(DESIGN).odb
FINAL_DEF  := $(BUILD_DIR)/final/$(DESIGN).def
FINAL_SPEF := $(BUILD_DIR)/final/$(DESIGN).spef
FINAL_GDS  := $(BUILD_DIR)/final/$(DESIGN).gds

GDS_LEFS  := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
               asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)
GDS_CELLS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

$(BUILD_DIR)/stamps/final.sha256: $(ECO_DB) $(FLOW_SDC) $(SHIFT_SDC) flow/setup.tcl flow/modes.tcl flow/final.tcl \
        flow/extract.tcl flow/merge_gds.py $(STAGE_TOOLS) $(FLOW_VARS) FORCE
	$(content_stamp)

# The kit has no layout of fakeram_256x64, so its cell holds the outline alone.
$(FINAL_DB) $(FINAL_DEF) $(FINAL_SPEF) $(FINAL_GDS) &: $(BUILD_DIR)/stamps/final.sha256
	$(call run_stage,final,SDC=$(FLOW_SDC) SHIFT_SDC=$(SHIFT_SDC) $(PNR_TOOL) -exit flow/final.tcl)
	$(call run_stage,gds,$(PYTHON_EXE) flow/merge_gds.py --def $(FINAL_DEF) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) \
	    $(addprefix --gds ,$(GDS_CELLS)) --allow-empty 'fakeram.*' --out $(FINAL_GDS))

.PHONY: final
final: $(FINAL_GDS)

# The final netlist of a release with PROVE_FINAL must be proved equal to
# its RTL before the build counts as done (design review K2). The mark is
# written only when the proof passes.
ifdef PROVE_FINAL
EQUIV_FINAL_DIR := $(BUILD_DIR)/equiv_final

$(EQUIV_FINAL_DIR)/passed: $(FINAL_GDS) $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory equiv RELEASE=$(RELEASE) EQUIV_NETLIST=$(BUILD_DIR)/final/$(DESIGN).v \
	    EQUIV_DIR=$(EQUIV_FINAL_DIR)
	touch $@

final: $(EQUIV_FINAL_DIR)/passed
endif

ifeq ($(RELEASE),1.4)

# The changed endpoints and the stage-1 saturation flops' fan-out (their
# QN nets were rerouted and also carry a scan stitch), timed on the 1.3 and
# the 1.4 final layouts with their OpenRCX parasitics, and the table of both
CHANGE_TIMING     := $(BUILD_DIR)/change_timing
CHANGE_SATURATION := from:u_confidence?.stage1_sat*/CLK

.PHONY: change-timing
change-timing:
	$(call need_built,$(FINAL_DEF) $(FINAL_SPEF))
	@for layout in before after; do \
	    if [ $$layout = before ]; then def=$(SPARE_BUILD)/final/$(DESIGN).def; spef=$(SPARE_BUILD)/final/$(DESIGN).spef; \
	    else def=$(FINAL_DEF); spef=$(FINAL_SPEF); fi; \
	    $(MAKE) --no-print-directory change-paths RELEASE=1.4 CHANGE_DIR=$(CHANGE_TIMING)/$$layout \
	        CHANGE_DEF=$$def CHANGE_SPEF=$$spef \
	        CHANGE_ENDPOINTS="$(CHANGE_ENDPOINTS) $(CHANGE_SATURATION)" || exit 1; \
	done
	python3 scripts/change_table.py --before $(CHANGE_TIMING)/before --after $(CHANGE_TIMING)/after \
	    | tee $(CHANGE_TIMING)/table.txt

endif

# The 1.3 final netlist, which lacks the 1.4 change, must fail the same
# proof with a difference found (exit 1), not with no answer or a crash.
ifdef PROVE_FINAL
.PHONY: test-equiv-final
test-equiv-final:
	@mkdir -p $(BUILD_DIR)/tests
	@if $(MAKE) --no-print-directory equiv RELEASE=$(RELEASE) EQUIV_NETLIST=$(SPARE_BUILD)/final/$(DESIGN).v \
	        EQUIV_DIR=$(BUILD_DIR)/tests/equiv_unchanged > $(BUILD_DIR)/tests/equiv_unchanged.log 2>&1; then \
	    echo "test-equiv-final: the 1.3 netlist passed as the $(RELEASE) function"; exit 1; \
	fi; \
	tail -n 3 $(BUILD_DIR)/tests/equiv_unchanged/equiv.log; \
	grep -q '^exit 1 after' $(BUILD_DIR)/tests/equiv_unchanged/equiv.log \
	    || { echo "test-equiv-final: the proof did not end with a difference found"; exit 1; }
endif

# ------------------------------------------------------------
# Clock tree and hold-buffer targets
# ------------------------------------------------------------

# Each corner is timed in a session of its own, with the extracted
# parasitics of the final stage. Shift mode is read only for a clock-path
# slew limit, which its constraints do not set so far.
CLOCK_REPORT := $(BUILD_DIR)/final/clock_tree.rpt
CLOCK_MODES  := func $(if $(shell grep -l -- '-clock_path' $(SHIFT_SDC)),shift)

.PHONY: check-clock-tree
check-clock-tree:
	$(call need_built,$(FINAL_DEF) $(FINAL_SPEF))
	@status=0; rm -f $(CLOCK_REPORT); \
	for mode in $(CLOCK_MODES); do for corner in ss ff; do \
	    DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) SDC=constraints/$(DESIGN).$$mode.sdc MODE=$$mode CORNER=$$corner \
	        REPORT=$(CLOCK_REPORT) openroad -threads $(THREADS) -exit scripts/check_clock_tree.tcl \
	        > $(BUILD_DIR)/final/clock_tree_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL) ' $(BUILD_DIR)/final/clock_tree_$${mode}_$$corner.log; \
	done; done; \
	echo "report: $(CLOCK_REPORT)"; exit $$status

# An insertion-delay limit of 1 ps must fail the check at ss.
.PHONY: test-check-clock-tree
test-check-clock-tree:
	$(call need_built,$(FINAL_DEF) $(FINAL_SPEF))
	@mkdir -p $(BUILD_DIR)/tests
	@DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) SDC=$(FLOW_SDC) CORNER=ss INSERTION_LIMIT_PS=1 \
	    REPORT=$(BUILD_DIR)/tests/clock_tree_limit.rpt \
	    openroad -threads $(THREADS) -exit scripts/check_clock_tree.tcl \
	    > $(BUILD_DIR)/tests/clock_tree_limit.log 2>&1; status=$$?; \
	grep '^FAIL' $(BUILD_DIR)/tests/clock_tree_limit.log; \
	if [ $$status -eq 0 ]; then echo "the check passed a limit of 1 ps"; exit 1; fi; \
	grep -q '^FAIL  *insertion_clk_core' $(BUILD_DIR)/tests/clock_tree_limit.log

.PHONY: check-hold-buffers
check-hold-buffers:
	$(call need_built,$(FINAL_DEF))
	DEF=$(FINAL_DEF) openroad -threads $(THREADS) -exit scripts/check_hold_buffers.tcl

# A share limit of 0.1% must fail the check.
.PHONY: test-check-hold-buffers
test-check-hold-buffers:
	$(call need_built,$(FINAL_DEF))
	@mkdir -p $(BUILD_DIR)/tests
	@DEF=$(FINAL_DEF) HOLD_LIMIT_PCT=0.1 openroad -threads $(THREADS) -exit scripts/check_hold_buffers.tcl \
	    > $(BUILD_DIR)/tests/hold_buffers_limit.log 2>&1; status=$$?; \
	grep '^FAIL' $(BUILD_DIR)/tests/hold_buffers_limit.log; \
	if [ $$status -eq 0 ]; then echo "the check passed a limit of 0.1%"; exit 1; fi; \
	grep -q '^FAIL  *hold_buffer_share' $(BUILD_DIR)/tests/hold_buffers_limit.log

# ------------------------------------------------------------
# Insertion delay for the integration notes
# ------------------------------------------------------------

# The clock-tree script runs once for each of SS, TT and FF in functional
# mode, and its tables are printed as one table for the notes. A failed
# limit or session, or a corner missing from the report, fails the target.
INSERTION_REPORT := $(BUILD_DIR)/final/insertion.rpt
INSERTION_TITLE  ?= Table 2. Clock insertion delay

.PHONY: insertion
insertion:
	$(call need_built,$(FINAL_DEF) $(FINAL_SPEF))
	@status=0; rm -f $(INSERTION_REPORT); \
	for corner in ss tt ff; do \
	    DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) SDC=$(FLOW_SDC) MODE=func CORNER=$$corner \
	        REPORT=$(INSERTION_REPORT) openroad -threads $(THREADS) -exit scripts/check_clock_tree.tcl \
	        > $(BUILD_DIR)/final/insertion_$$corner.log 2>&1 || status=1; \
	    grep '^FAIL ' $(BUILD_DIR)/final/insertion_$$corner.log; \
	done; \
	python3 scripts/insertion_table.py $(INSERTION_REPORT) --title "$(INSERTION_TITLE)" || status=1; \
	exit $$status

# The case holds the SS and FF tables of a clock-tree report. The table
# must fail on its missing TT session, on estimated parasitics and on a
# row that does not parse, and pass when only SS and FF are asked for.
INSERTION_CASE := tests/cases/clock_tree_ss_ff.rpt

.PHONY: test-insertion
test-insertion:
	@mkdir -p $(BUILD_DIR)/tests/insertion
	@sed 's/parasitics extracted.*/parasitics estimated from placement/' $(INSERTION_CASE) \
	    > $(BUILD_DIR)/tests/insertion/estimated.rpt
	@sed 's/ 296\.6 / n\/a /' $(INSERTION_CASE) > $(BUILD_DIR)/tests/insertion/unparsed.rpt
	@status=0; \
	python3 scripts/insertion_table.py $(INSERTION_CASE) --corners ss,ff > /dev/null || \
	    { echo "the table failed on a good report"; status=1; }; \
	for case in "$(INSERTION_CASE)|no tt session" \
	            "$(BUILD_DIR)/tests/insertion/estimated.rpt|did not read extracted parasitics" \
	            "$(BUILD_DIR)/tests/insertion/unparsed.rpt|unparsed line"; do \
	    report=$${case%%|*}; expected=$${case#*|}; \
	    if python3 scripts/insertion_table.py $$report > /dev/null 2> $(BUILD_DIR)/tests/insertion/error.txt; then \
	        echo "the table passed $$report"; status=1; \
	    elif ! grep -q "$$expected" $(BUILD_DIR)/tests/insertion/error.txt; then \
	        echo "$$report: not the expected failure"; cat $(BUILD_DIR)/tests/insertion/error.txt; status=1; \
	    else \
	        cat $(BUILD_DIR)/tests/insertion/error.txt; \
	    fi; \
	done; \
	exit $$status

# ------------------------------------------------------------
# Worst-path excerpts
# ------------------------------------------------------------

# The worst setup and hold paths are cut from the sign-off run's timing
# reports, and the SRAM read cycles are timed at ss on the final layout.
SIGNOFF_DIR ?= $(BUILD_DIR)/signoff
PATHS_DIR   := $(BUILD_DIR)/paths
PATHS_FILES := $(addprefix $(PATHS_DIR)/,setup_func_ss.rpt hold_func_ff.rpt hold_shift_ff.rpt read_cycle_ss.rpt)

.PHONY: paths
paths:
	$(call need_built,$(FINAL_DEF) $(FINAL_SPEF))
	@rm -rf $(PATHS_DIR)
	@mkdir -p $(PATHS_DIR)
	SIGNOFF_DIR=$(SIGNOFF_DIR) OUT=$(PATHS_DIR) DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) SDC=$(FLOW_SDC) \
	    openroad -threads $(THREADS) -exit scripts/worst_paths.tcl > $(PATHS_DIR)/worst_paths.log 2>&1 \
	    || { tail -n 5 $(PATHS_DIR)/worst_paths.log; exit 1; }
	@for file in $(PATHS_FILES); do \
	    [ -s $$file ] || { echo "paths: $$file is missing or empty"; exit 1; }; \
	done
	@ls -l $(PATHS_FILES)

# Worst setup and hold paths through the cells that a layout change added,
# or to the endpoints that it changed (CHANGE_ENDPOINTS), in each mode at SS
# and FF, one corner to a session. Release 1.4 times its changed endpoints
# on its own layout and, with CHANGE_DEF and CHANGE_SPEF, on that of 1.3.
CHANGE_CELLS ?= range_mask* range_keep*
CHANGE_DIR   ?= $(BUILD_DIR)/change_paths
CHANGE_DEF   ?= $(FINAL_DEF)
CHANGE_SPEF  ?= $(FINAL_SPEF)

.PHONY: change-paths
change-paths:
	$(call need_built,$(CHANGE_DEF) $(CHANGE_SPEF))
	@rm -rf $(CHANGE_DIR)
	@mkdir -p $(CHANGE_DIR)
	@for mode in func shift; do for corner in ss ff; do \
	    DEF=$(CHANGE_DEF) SPEF=$(CHANGE_SPEF) SDC=constraints/$(DESIGN).$$mode.sdc CORNER=$$corner \
	        CELLS="$(CHANGE_CELLS)" ENDPOINTS="$(CHANGE_ENDPOINTS)" REPORT=$(CHANGE_DIR)/$${mode}_$$corner.rpt \
	        openroad -threads $(THREADS) -exit scripts/change_paths.tcl > $(CHANGE_DIR)/$${mode}_$$corner.log 2>&1 \
	        || { tail -n 5 $(CHANGE_DIR)/$${mode}_$$corner.log; exit 1; }; \
	    grep -E '^(PASS|FAIL) ' $(CHANGE_DIR)/$${mode}_$$corner.log; \
	done; done

# ------------------------------------------------------------
# Continuous integration: synthesis through global placement
# ------------------------------------------------------------

# The flow's own report lists the unconstrained endpoints, constraints
# that match nothing, illegal macros and unconnected supply pins found
# after global placement. Any of them fails the run.
.PHONY: ci-flow
ci-flow: $(GLOBAL_DB)
	@cat $(BUILD_DIR)/global/checks.txt
	@awk '$$2 != 0 { failed = 1 } END { exit failed }' $(BUILD_DIR)/global/checks.txt

# ------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------

.PHONY: check-floorplan
CHECK_START_DEF  ?= $(FLOORPLAN_DEF)
CHECK_PLACED_DEF ?= $(PLACED_DEF)

check-floorplan:
	$(call need_built,$(CHECK_START_DEF) $(CHECK_PLACED_DEF))
	START_DEF=$(CHECK_START_DEF) PLACED_DEF=$(CHECK_PLACED_DEF) SPARE_GROUPS=$(SPARE_GROUPS) SPARE_USED=$(SPARE_USED) \
	    openroad -threads $(THREADS) -exit scripts/check_floorplan.tcl

# The cases hold the rows, SRAMs, ports and blockages of the planned
# floorplan and no grid or spare cells, so the items that need cells, nets
# or the grid are skipped, and no spares are expected. Each case must fail on its one fault alone: an SRAM turned,
# a die one row pair larger, a clk_core chain of 1,001 flops, and a signal
# wire on M8.
CASE_DEF  := tests/cases/rotated_sram.def
CASE_SKIP := start_utilization mesh_layers_power scan_swap chain chain_length chains_per_domain chain_coverage
CASE_DIR   = $(BUILD_DIR)/tests/floorplan

.PHONY: test-check-floorplan
test-check-floorplan:
	@mkdir -p $(CASE_DIR)
	@python3 tests/cases/floorplan_case.py moved_outline $(CASE_DEF) $(CASE_DIR)/moved_outline.def
	@python3 tests/cases/floorplan_case.py long_chain $(CASE_DEF) $(CASE_DIR)/long_chain.def
	@python3 tests/cases/floorplan_case.py signal_on_mesh $(CASE_DEF) $(CASE_DIR)/signal_on_mesh.def
	@status=0; \
	for case in rotated_sram moved_outline long_chain signal_on_mesh; do \
	    case $$case in \
	        rotated_sram)  def=$(CASE_DEF); skip="$(CASE_SKIP)"; \
	                       expected='orientation  *u_accum_lane1.u_odd2.u_macro' ;; \
	        moved_outline) def=$(CASE_DIR)/moved_outline.def; skip="$(CASE_SKIP) orientation pin_sides"; \
	                       expected='outline_frozen ' ;; \
	        long_chain)    def=$(CASE_DIR)/long_chain.def; skip="start_utilization mesh_layers_power chain chains_per_domain"; \
	                       expected='chain_length  *0 clk_core 1001 flops, limit 1000' ;; \
	        signal_on_mesh) def=$(CASE_DIR)/signal_on_mesh.def; skip="$(CASE_SKIP)"; \
	                       expected='mesh_layers_signals  *1 signal shapes on M8 or M9' ;; \
	    esac; \
	    START_DEF=$$def PLACED_DEF=$$def CHECK_SKIP="$$skip" SPARE_GROUPS=0 \
	        openroad -threads $(THREADS) -exit scripts/check_floorplan.tcl > $(CASE_DIR)/$$case.log 2>&1; \
	    exit_code=$$?; \
	    grep '^FAIL' $(CASE_DIR)/$$case.log | sed "s/^/$$case: /"; \
	    if [ $$exit_code -eq 0 ]; then echo "$$case: the check passed"; status=1; \
	    elif [ $$(grep -c '^FAIL' $(CASE_DIR)/$$case.log) -ne 1 ] || \
	         ! grep -q "^FAIL  *$$expected" $(CASE_DIR)/$$case.log; then \
	        echo "$$case: not the one expected failure"; status=1; fi; \
	done; \
	exit $$status

# ------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------

# Bad copies of a placed DEF with spare cells, each of which must fail the
# floorplan check on exactly its listed items: one spare cell in an SRAM
# pin channel, in an SRAM halo and on a logic cell, one gate output on a
# logic net, one tie-high input on the next group's net, one group without
# a NOR2, one flop placed instead of fixed, and the group whose loss leaves
# a register farthest from the others removed. The channel and halo cases
# also fail the items that keep every cell out of those areas.
SPARE_CASE_DEF   ?= $(PLACED_DEF)
SPARE_CASE_START ?= $(FLOORPLAN_DEF)
SPARE_CASE_JOBS  ?= 4
SPARE_CASE_DIR   := $(BUILD_DIR)/tests/spares
SPARE_CASES      := channel:channel_cells,spare_placement halo:halo,spare_placement overlap:spare_placement \
                    output:spare_outputs tie:spare_ties missing:spare_cells unfixed:spare_fixed \
                    far:spare_count,spare_reach

# $(call judge_cases,DIR,CASES) compares the items that each case's log
# failed with those that its NAME:ITEM,ITEM entry expects.
define judge_cases
	@status=0; \
	for case in $(2); do \
	    name=$${case%%:*}; \
	    expected=$$(echo $${case#*:} | tr , '\n' | sort | paste -sd ' '); \
	    failed=$$(awk '$$1 == "FAIL" { print $$2 }' $(1)/$$name.log | sort | paste -sd ' '); \
	    grep '^FAIL' $(1)/$$name.log | sed "s/^/$$name: /"; \
	    if [ "$$(cat $(1)/$$name.status)" = 0 ]; then \
	        echo "$$name: the check passed a bad input"; status=1; \
	    elif [ "$$failed" != "$$expected" ]; then \
	        echo "$$name: failed on '$$failed', expected '$$expected'"; status=1; \
	    fi; \
	done; \
	exit $$status
endef

.PHONY: test-check-spares
test-check-spares:
	$(call need_built,$(SPARE_CASE_DEF) $(SPARE_CASE_START))
	@[ "$(SPARE_GROUPS)" -gt 0 ] || { echo "test-check-spares: release $(RELEASE) has no spare cells"; exit 1; }
	@rm -rf $(SPARE_CASE_DIR)
	@mkdir -p $(SPARE_CASE_DIR)
	@for case in $(SPARE_CASES); do \
	    python3 tests/cases/spare_case.py $${case%%:*} $(SPARE_CASE_DEF) $(SPARE_CASE_DIR)/$${case%%:*}.def || exit 1; \
	done
	@printf '%s\n' $(foreach case,$(SPARE_CASES),$(firstword $(subst :, ,$(case)))) | \
	    xargs -P $(SPARE_CASE_JOBS) -I NAME sh -c 'START_DEF=$(SPARE_CASE_START) PLACED_DEF=$(SPARE_CASE_DIR)/NAME.def \
	        SPARE_GROUPS=$(SPARE_GROUPS) SPARE_USED=$(SPARE_USED) timeout 600 openroad -threads 1 -exit \
	        scripts/check_floorplan.tcl > $(SPARE_CASE_DIR)/NAME.log 2>&1; echo $$? > $(SPARE_CASE_DIR)/NAME.status'
	$(call judge_cases,$(SPARE_CASE_DIR),$(SPARE_CASES))

# Bad lists of the spares in use, made from SPARE_USED, each of which must
# fail the floorplan check of the final layout on exactly its listed
# items: an unused spare added to the list, a spare that the layout lacks
# added, a used gate left out and a used tie cell left out.
USED_CASE_DIR := $(BUILD_DIR)/tests/used_spares
USED_CASES    := unused:spare_used absent:spare_used gate:spare_outputs,spare_ties tie:spare_ties

.PHONY: test-check-used-spares
test-check-used-spares:
	$(call need_built,$(CHECK_PLACED_DEF) $(CHECK_START_DEF))
	@[ -n "$(SPARE_USED)" ] || { echo "test-check-used-spares: release $(RELEASE) has no list of used spares"; exit 1; }
	@rm -rf $(USED_CASE_DIR)
	@mkdir -p $(USED_CASE_DIR)
	@for case in $(USED_CASES); do \
	    python3 tests/cases/used_spare_case.py $${case%%:*} $(SPARE_USED) $(USED_CASE_DIR)/$${case%%:*}.txt || exit 1; \
	done
	@printf '%s\n' $(foreach case,$(USED_CASES),$(firstword $(subst :, ,$(case)))) | \
	    xargs -P $(SPARE_CASE_JOBS) -I NAME sh -c 'START_DEF=$(CHECK_START_DEF) PLACED_DEF=$(CHECK_PLACED_DEF) \
	        SPARE_GROUPS=$(SPARE_GROUPS) SPARE_USED=$(USED_CASE_DIR)/NAME.txt timeout 600 openroad -threads 1 -exit \
	        scripts/check_floorplan.tcl > $(USED_CASE_DIR)/NAME.log 2>&1; echo $$? > $(USED_CASE_DIR)/NAME.status'
	$(call judge_cases,$(USED_CASE_DIR),$(USED_CASES))

# The list of spare cells that the hand-off carries, from the final DEF,
# with the spares in use marked where the release lists them. A spare in
# use must be listed, and a listed spare must be in use.
SPARE_LIST := $(BUILD_DIR)/final/$(DESIGN).spares.txt
USED_LIST   = $(if $(SPARE_USED),--used $(SPARE_USED))

.PHONY: spare-list
spare-list:
	$(call need_built,$(FINAL_DEF))
	python3 scripts/spare_list.py $(FINAL_DEF) $(USED_LIST) --output $(SPARE_LIST)

# The list must fail on a DEF without spares, on one with a spare placed
# instead of fixed, on one with a spare's line cut and on one with an
# unlisted spare's output on a logic net, and pass the DEF that these were
# made from. Where the release lists spares in use, it must also fail on
# lists with an unused spare added, a used gate left out and a spare that
# the layout lacks.
SPARE_LIST_TESTS := $(BUILD_DIR)/tests/spare_list
SPARE_LIST_CASES  = "$(CASE_DEF)|no spare cells" "$(SPARE_LIST_TESTS)/unfixed.def|is PLACED, not FIXED" \
                    "$(SPARE_LIST_TESTS)/cut.def|unparsed COMPONENTS line" \
                    "$(SPARE_LIST_TESTS)/output.def|spare_g00_inv_0 is in use but not listed" \
                    $(if $(SPARE_USED),"$(SPARE_CASE_DEF)|$(SPARE_LIST_TESTS)/unused.txt|is not in use" \
                        "$(SPARE_CASE_DEF)|$(SPARE_LIST_TESTS)/gate.txt|is in use but not listed" \
                        "$(SPARE_CASE_DEF)|$(SPARE_LIST_TESTS)/absent.txt|is not found in the layout")

.PHONY: test-spare-list
test-spare-list:
	$(call need_built,$(SPARE_CASE_DEF))
	@rm -rf $(SPARE_LIST_TESTS)
	@mkdir -p $(SPARE_LIST_TESTS)
	@python3 tests/cases/spare_case.py unfixed $(SPARE_CASE_DEF) $(SPARE_LIST_TESTS)/unfixed.def
	@python3 tests/cases/spare_case.py output $(SPARE_CASE_DEF) $(SPARE_LIST_TESTS)/output.def
	@sed '0,/^\( *- spare_\S* \S* .*(.*\) ) \(\S*\) ;$$/s//\1 \2 ;/' $(SPARE_CASE_DEF) > $(SPARE_LIST_TESTS)/cut.def
	@! cmp -s $(SPARE_CASE_DEF) $(SPARE_LIST_TESTS)/cut.def || { echo "test-spare-list: the cut did not apply"; exit 1; }
	$(if $(SPARE_USED),@for case in unused gate absent; do \
	    python3 tests/cases/used_spare_case.py $$case $(SPARE_USED) $(SPARE_LIST_TESTS)/$$case.txt || exit 1; \
	done)
	@status=0; \
	python3 scripts/spare_list.py $(SPARE_CASE_DEF) $(USED_LIST) --output $(SPARE_LIST_TESTS)/good.txt || status=1; \
	for entry in $(SPARE_LIST_CASES); do \
	    def=$${entry%%|*}; expected=$${entry##*|}; used="$(USED_LIST)"; \
	    case $$entry in *'|'*'|'*) used="--used $$(echo "$$entry" | cut -d '|' -f 2)" ;; esac; \
	    if python3 scripts/spare_list.py $$def $$used --output $(SPARE_LIST_TESTS)/bad.txt 2> $(SPARE_LIST_TESTS)/error.txt; then \
	        echo "the list passed $$def $$used"; status=1; \
	    elif ! grep -qF "$$expected" $(SPARE_LIST_TESTS)/error.txt; then \
	        echo "$$def $$used: not the expected failure"; cat $(SPARE_LIST_TESTS)/error.txt; status=1; \
	    else \
	        cat $(SPARE_LIST_TESTS)/error.txt; \
	    fi; \
	done; \
	exit $$status

# ------------------------------------------------------------
# Early sign-off on the placed layout
# ------------------------------------------------------------

.PHONY: early
early:
	$(call need_built,$(PLACED_DEF))
	signoff run $(SIGNOFF) -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD_DIR)/early

# ------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------

# Spare-cell groups are marked with labels, which only a session with the
# GUI draws, so a layout that has them is drawn in one.
picture_session = openroad $$(grep -q -m 1 '^ *- spare_' $(1) && echo -gui) -threads $(THREADS) -exit

.PHONY: picture
picture:
	$(call need_built,$(PLACED_DEF))
	DEF=$(PLACED_DEF) PICTURE=$(BUILD_DIR)/place/$(DESIGN).png QT_QPA_PLATFORM=offscreen \
	    timeout 600 $(call picture_session,$(PLACED_DEF)) scripts/layout_picture.tcl

# A layout with spares in use (release 1.4) marks their groups in orange
# and traces the nets that the change routed again in yellow.
FINAL_PICTURE ?= $(BUILD_DIR)/final/$(DESIGN).png

.PHONY: picture-final
picture-final:
	$(call need_built,$(FINAL_DEF) $(PICTURE_TOUCHED))
	DEF=$(FINAL_DEF) PICTURE=$(FINAL_PICTURE) SPARE_USED=$(SPARE_USED) TOUCHED_NETS=$(PICTURE_TOUCHED) \
	    CLOSEUP=$(CLOSEUP_PICTURE) QT_QPA_PLATFORM=offscreen \
	    timeout 600 $(call picture_session,$(FINAL_DEF)) scripts/layout_picture.tcl

# The pictures of a release in the documents, at 0.5 um a pixel, with a
# close-up of its change where it has one
.PHONY: picture-release
picture-release:
	@[ -n "$(RELEASE_PICTURE)" ] || { echo "picture-release: release $(RELEASE) has no picture in the documents"; exit 1; }
	@$(MAKE) --no-print-directory picture-final PICTURE_RESOLUTION=0.5 FINAL_PICTURE=$(RELEASE_PICTURE) \
	    CLOSEUP_PICTURE=$(RELEASE_CLOSEUP)
	@ls -l $(RELEASE_PICTURE) $(RELEASE_CLOSEUP)

# The floorplan picture carries labels, which only a session with the GUI
# draws, so the session runs offscreen with -gui.
FLOORPLAN_PICTURE ?= doc/floorplan.png

.PHONY: picture-floorplan
picture-floorplan:
	$(call need_built,$(PLACED_DEF))
	DEF=$(PLACED_DEF) PICTURE=$(FLOORPLAN_PICTURE) QT_QPA_PLATFORM=offscreen \
	    timeout 600 openroad -gui -exit -threads $(THREADS) scripts/floorplan_picture.tcl
	@test -s $(FLOORPLAN_PICTURE) && ls -l $(FLOORPLAN_PICTURE)

# ------------------------------------------------------------
# Pin and scan tables for the integration notes
# ------------------------------------------------------------

PIN_TABLE_TITLE    ?= Table 4. Signal pins by edge
SCAN_TABLE_TITLE   ?= Table 5. Scan chains
SCAN_TABLE_NETLIST ?= $(BUILD_DIR)/final/$(DESIGN).v

.PHONY: pin-table
pin-table:
	$(call need_built,$(FINAL_DEF))
	@python3 scripts/pin_table.py $(FINAL_DEF) --title "$(PIN_TABLE_TITLE)"

.PHONY: scan-table
scan-table: $(CELL_MODELS)
	$(call need_built,$(SCAN_TABLE_NETLIST))
	@python3 scripts/scan_table.py $(SCAN_TABLE_NETLIST) $(CELL_MODELS) $(OWN_MODELS) --title "$(SCAN_TABLE_TITLE)"

# Bad inputs are made from the floorplan case: clk_core unplaced, and
# clk_core moved inside the die. Each must fail on that pin.
PIN_TEST_DIR := $(BUILD_DIR)/tests/pin_table

.PHONY: test-pin-table
test-pin-table:
	@mkdir -p $(PIN_TEST_DIR)
	@sed '/^    - clk_core /,/PLACED/{/PLACED/d}' $(CASE_DEF) > $(PIN_TEST_DIR)/unplaced.def
	@sed '/^    - clk_core /,/PLACED/s/PLACED ( 20172 42 )/PLACED ( 20172 5000 )/' $(CASE_DEF) \
	    > $(PIN_TEST_DIR)/inside.def
	@status=0; \
	python3 scripts/pin_table.py $(CASE_DEF) > /dev/null || { echo "the table failed on the case"; status=1; }; \
	for case in "unplaced|pin clk_core is not placed" "inside|pin clk_core at (20.160, 4.958) um touches 0"; do \
	    name=$${case%%|*}; expected=$${case#*|}; \
	    if python3 scripts/pin_table.py $(PIN_TEST_DIR)/$$name.def > /dev/null 2> $(PIN_TEST_DIR)/$$name.txt; then \
	        echo "$$name: the table passed"; status=1; \
	    elif ! grep -qF "$$expected" $(PIN_TEST_DIR)/$$name.txt; then \
	        echo "$$name: not the expected failure"; cat $(PIN_TEST_DIR)/$$name.txt; status=1; \
	    else \
	        echo "$$name: $$(cat $(PIN_TEST_DIR)/$$name.txt)"; \
	    fi; \
	done; \
	exit $$status

# Bad netlists are made from the good one: chain 5 cut, and the first
# clk_cfg register of u_csr clocked from clk_pix, which puts two domains
# into chain 15. Each must fail on its chain.
SCAN_TABLE_TEST_DIR := $(BUILD_DIR)/tests/scan_table

.PHONY: test-scan-table
test-scan-table: $(CELL_MODELS)
	$(call need_built,$(SCAN_TABLE_NETLIST))
	@mkdir -p $(SCAN_TABLE_TEST_DIR)
	@python3 scripts/scan_fault.py $(SCAN_TABLE_NETLIST) $(CELL_MODELS) $(OWN_MODELS) --cut 5 \
	    --output $(SCAN_TABLE_TEST_DIR)/cut.v
	@sed -E '0,/^( SDFH\S+ \\u_csr\.\S+\s+\(\.CLK\()[^)]*\)/s//\1clk_pix)/' $(SCAN_TABLE_NETLIST) \
	    > $(SCAN_TABLE_TEST_DIR)/reclocked.v
	@status=0; \
	for case in "cut|chain 5: " "reclocked|chain 15 mixes the clocks clk_cfg, clk_pix"; do \
	    name=$${case%%|*}; expected=$${case#*|}; \
	    if python3 scripts/scan_table.py $(SCAN_TABLE_TEST_DIR)/$$name.v $(CELL_MODELS) $(OWN_MODELS) \
	        > /dev/null 2> $(SCAN_TABLE_TEST_DIR)/$$name.txt; then \
	        echo "$$name: the table passed"; status=1; \
	    elif ! grep -qF "$$expected" $(SCAN_TABLE_TEST_DIR)/$$name.txt; then \
	        echo "$$name: not the expected failure"; cat $(SCAN_TABLE_TEST_DIR)/$$name.txt; status=1; \
	    else \
	        echo "$$name: $$(cat $(SCAN_TABLE_TEST_DIR)/$$name.txt)"; \
	    fi; \
	done; \
	exit $$status

# ------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------

.PHONY: ci
ci:
	scripts/ci.sh

# ------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------

SLVT_NETLIST ?= $(SYNTH_NETLIST)

.PHONY: check-slvt
check-slvt:
	$(call need_built,$(SLVT_NETLIST))
	tclsh scripts/slvt_share.tcl $(SLVT_NETLIST)

# Two of five cells in the case are SLVT, so the check must fail.
.PHONY: test-check-slvt
test-check-slvt:
	@if tclsh scripts/slvt_share.tcl tests/cases/slvt_heavy.v; then \
	    echo "the check passed a 40% SLVT netlist"; exit 1; fi

# ------------------------------------------------------------
# Proof of the fusion read-select mutant
# ------------------------------------------------------------

# The mutant inverts read_late in read_now of dpe_fusion, and the bench
# cannot kill it. The fusion unit and its SRAM, fed as the lanes feed
# them, are proved equal at their ports against the mutated copy: agreement
# through a reset, then induction over eight cycles. Both run in Yosys,
# one thread each.
FUSION_PROOF_DIR ?= $(BUILD_DIR)/proof_fusion_read
ZONE_ORDER       ?= 1
FUSION_SOURCES   := rtl/dpe_clock_gate.sv rtl/dpe_sram_256x64.sv \
                    tests/fusion_read/fakeram_256x64.sv tests/fusion_read/dpe_fusion_env.sv
GATE_LIBERTY     := $(ASAP7_NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# $(call fusion_json,NAME,FUSION SOURCE) writes NAME.json with the clock
# gates as enables
fusion_json = yosys -q -l $(FUSION_PROOF_DIR)/$(1).read.log -p 'read_liberty -lib $(GATE_LIBERTY); \
	    read_slang -G ZONE_ORDER=$(ZONE_ORDER) --top dpe_fusion_env $(FUSION_SOURCES) $(2); \
	    hierarchy -top dpe_fusion_env; proc; flatten; opt_expr -mux_undef -mux_bool; opt_clean; \
	    write_json $(FUSION_PROOF_DIR)/$(1).read.json' > /dev/null && \
	python3 scripts/clock_gate_enables.py $(FUSION_PROOF_DIR)/$(1).read.json dpe_fusion_env $(1) \
	    $(FUSION_PROOF_DIR)/$(1).json

.PHONY: proof-fusion-read
proof-fusion-read:
	@rm -rf $(FUSION_PROOF_DIR)
	@mkdir -p $(FUSION_PROOF_DIR)
	@sed 's/| read_late;$$/| ~read_late;/' rtl/dpe_fusion.sv > $(FUSION_PROOF_DIR)/dpe_fusion.sv
	@[ $$(diff rtl/dpe_fusion.sv $(FUSION_PROOF_DIR)/dpe_fusion.sv | grep -c '^>.*| ~read_late;') -eq 1 ] \
	    || { echo "proof-fusion-read: the mutation does not apply to rtl/dpe_fusion.sv"; exit 1; }
	@$(call fusion_json,golden,rtl/dpe_fusion.sv)
	@$(call fusion_json,mutant,$(FUSION_PROOF_DIR)/dpe_fusion.sv)
	@cp tests/fusion_read/read_path_signals.txt $(FUSION_PROOF_DIR)/
	@for step in reset induction; do \
	    start=$$(date +%s); \
	    (cd $(FUSION_PROOF_DIR) && yosys -q -l $$step.log -s $(CURDIR)/tests/fusion_read/$$step.ys > /dev/null 2>&1); \
	    status=$$?; \
	    verdict=$$(grep -h -E 'Equivalence successfully proven|cells in .equiv_status' $(FUSION_PROOF_DIR)/$$step.log | tail -n 1); \
	    echo "$$step: exit $$status after $$(( $$(date +%s) - start )) s: $${verdict:-no verdict}"; \
	    [ $$status -eq 0 ] && grep -q 'Equivalence successfully proven' $(FUSION_PROOF_DIR)/$$step.log || exit 1; \
	done

# Without the zone order a held row-7 pair can be issued just before a
# row-0 pair, and the mutant then takes the word that the write replaces.
# The induction must fail on the compare registers that take the read.
.PHONY: test-proof-fusion-read
test-proof-fusion-read:
	@mkdir -p $(BUILD_DIR)/tests
	@$(MAKE) --no-print-directory proof-fusion-read ZONE_ORDER=0 \
	    FUSION_PROOF_DIR=$(BUILD_DIR)/tests/proof_fusion_read > $(BUILD_DIR)/tests/proof_fusion_read.log 2>&1; \
	status=$$?; \
	cat $(BUILD_DIR)/tests/proof_fusion_read.log; \
	if [ $$status -eq 0 ]; then echo "the proof passed without the zone order"; exit 1; fi; \
	grep -q '^reset: exit 0' $(BUILD_DIR)/tests/proof_fusion_read.log && \
	    grep -q 'Unproven .*pixel\[0\]\.compare_pass_gold' $(BUILD_DIR)/tests/proof_fusion_read/induction.log && \
	    grep -q 'Unproven .*pixel\[1\]\.compare_pass_gold' $(BUILD_DIR)/tests/proof_fusion_read/induction.log

# ------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------

# Builds the layout from the RTL to GDS, runs the sign-off command and then
# every check of the project's own.
.PHONY: signoff
signoff:
	scripts/signoff.sh

# ------------------------------------------------------------
# Released layouts
# ------------------------------------------------------------

# The final DEF of every released layout must rebuild byte for byte. Each
# entry gives the release, its build folder and the first 12 digits of the
# DEF's sha256 as the release runs of 1.3 and 1.4 recorded them.
# RELEASED_ROOT stands in for build/ to check the DEFs of another build.
RELEASED_DEFS := 1.0:swiftlet_dpe:17373495c99d \
                 1.1:swiftlet_dpe_sat_range:8ed19c5fc097 \
                 1.2:swiftlet_dpe_1250:819c899885c2 \
                 1.3:swiftlet_dpe_spare:d702e162ba62 \
                 1.4:swiftlet_dpe_sat_amp:e13d9824ff91
RELEASED_ROOT ?= build

.PHONY: check-released-defs
check-released-defs:
	@status=0; \
	for entry in $(RELEASED_DEFS); do \
	    IFS=: read -r release folder expected <<< "$$entry"; \
	    def=$(RELEASED_ROOT)/$$folder/final/$(DESIGN).def; \
	    if [ ! -f $$def ]; then echo "FAIL  $$release  $$def is missing"; status=1; continue; fi; \
	    sum=$$(sha256sum < $$def | cut -d ' ' -f 1); \
	    if [ $${#sum} -ne 64 ]; then echo "FAIL  $$release  $$def could not be read"; status=1; \
	    elif [ "$${sum:0:12}" = "$$expected" ]; then echo "PASS  $$release  $$def sha256 $${sum:0:12}"; \
	    else echo "FAIL  $$release  $$def sha256 $${sum:0:12}, expected $$expected"; status=1; fi; \
	done; \
	exit $$status

# The bad input is a folder of links to the DEFs under RELEASED_ROOT, in
# which the second release's DEF is missing and the last release's slot
# holds the first release's DEF. The check must fail on exactly those two.
released_field    = $(word $(2),$(subst :, ,$(word $(1),$(RELEASED_DEFS))))
RELEASED_LAST     := $(words $(RELEASED_DEFS))
RELEASED_TEST_DIR := $(BUILD_DIR)/tests/released_defs

.PHONY: test-check-released-defs
test-check-released-defs:
	@rm -rf $(RELEASED_TEST_DIR)
	@for entry in $(RELEASED_DEFS); do \
	    IFS=: read -r release folder expected <<< "$$entry"; \
	    mkdir -p $(RELEASED_TEST_DIR)/root/$$folder/final; \
	    source=$$folder; \
	    [ $$release = $(call released_field,$(RELEASED_LAST),1) ] && source=$(call released_field,1,2); \
	    [ $$release = $(call released_field,2,1) ] && continue; \
	    ln -s $(abspath $(RELEASED_ROOT))/$$source/final/$(DESIGN).def $(RELEASED_TEST_DIR)/root/$$folder/final/; \
	done
	@$(MAKE) --no-print-directory check-released-defs RELEASED_ROOT=$(RELEASED_TEST_DIR)/root \
	    > $(RELEASED_TEST_DIR)/run.log 2>&1; \
	status=$$?; \
	cat $(RELEASED_TEST_DIR)/run.log; \
	if [ $$status -eq 0 ]; then echo "check-released-defs passed a missing and a swapped DEF"; exit 1; fi; \
	failed=$$(awk '$$1 == "FAIL" { print $$2 }' $(RELEASED_TEST_DIR)/run.log | paste -sd ' '); \
	expected="$(call released_field,2,1) $(call released_field,$(RELEASED_LAST),1)"; \
	[ "$$failed" = "$$expected" ] || { echo "test-check-released-defs: failed on '$$failed', expected '$$expected'"; exit 1; }; \
	grep -q '^FAIL  $(call released_field,2,1)  .* is missing$$' $(RELEASED_TEST_DIR)/run.log && \
	    grep -q '^FAIL  $(call released_field,$(RELEASED_LAST),1)  .* sha256 $(call released_field,1,3), expected $(call released_field,$(RELEASED_LAST),3)$$' \
	        $(RELEASED_TEST_DIR)/run.log \
	    || { echo "test-check-released-defs: not the expected reasons"; exit 1; }

# ------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------

VIEWS_DIR    := $(BUILD_DIR)/views
VIEWS_WORK   := $(BUILD_DIR)/views_work
VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift
VIEW_LEF     := $(VIEWS_DIR)/$(DESIGN).lef
VIEW_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEW_SDCS    := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN).$(mode).sdc)
VIEW_COPIES  := $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .v .spef)
VIEW_FILES   := $(VIEW_COPIES) $(VIEW_SDCS) $(VIEW_LEF) $(VIEW_LIBS) $(VIEWS_DIR)/$(DESIGN).skew_schedule.rpt
VIEW_CHECKS  := $(foreach mode,$(VIEW_MODES),$(foreach corner,ss ff,$(VIEWS_WORK)/hand_off_$(mode)_$(corner).result)) \
                $(VIEWS_WORK)/models.pass $(VIEWS_WORK)/gds.pass

# A layout with spare cells (release 1.3) also hands off their list, and
# one whose chains are made after the tree (release 1.5) their order.
ifneq ($(SPARE_GROUPS),0)
VIEW_FILES += $(VIEWS_DIR)/$(DESIGN).spares.txt
endif
ifneq ($(SCAN_REORDER),0)
VIEW_FILES += $(VIEWS_DIR)/$(DESIGN).chains.txt
endif

# Timing sessions run one thread each, VIEW_JOBS at a time.
VIEW_JOBS    ?= 2
VIEW_TIMEOUT ?= 900

# The build and commit that every written view names
VIEW_BUILD  = $(abspath $(BUILD_DIR)), final DEF sha256 $(shell sha256sum $(FINAL_DEF) | cut -c1-12)
VIEW_COMMIT = $(shell git rev-parse --short=12 HEAD)$(if $(shell git status --porcelain --untracked-files=no), with uncommitted changes)

# Each view is written afresh from the final stage and committed files,
# and each is read back: the netlist and SPEF by every timing session, the
# stand-alone constraints against the committed ones, the abstract and
# models against each other, the GDS against the die. With RELEASE=1.1 the
# abstract and pins must also equal those of 1.0 (views-match).
.PHONY: views
views:
	$(call need_built,$(FINAL_DB) $(FINAL_DEF) $(FINAL_SPEF) $(FINAL_GDS))
	@git rev-parse HEAD > /dev/null || { echo "views: no commit to name"; exit 1; }
	@rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(VIEW_JOBS) --output-sync=target \
	    VIEW_BUILD="$(VIEW_BUILD)" VIEW_COMMIT="$(VIEW_COMMIT)" view-files; status=$$?; \
	echo "views $$(( $$(date +%s) - start )) s exit $$status" | tee -a $(BUILD_DIR)/runtimes.txt; \
	exit $$status
	@for file in $(VIEW_FILES); do \
	    [ -s $$file ] || { echo "views: $$file is missing or empty"; exit 1; }; \
	done
	@ls -l $(VIEW_FILES)
	$(if $(MATCH_RELEASE_10),@$(MAKE) --no-print-directory views-match)

.PHONY: view-files
view-files: $(VIEW_FILES) $(VIEW_CHECKS)

# The committed sessions' results feed several views, so make keeps them.
.SECONDARY: $(foreach mode,$(VIEW_MODES),$(foreach corner,ss ff,$(VIEWS_WORK)/committed_$(mode)_$(corner).result)) \
            $(VIEW_SDCS) $(VIEWS_WORK)/model.sdc

# The views target checks that the final stage is built before the copies.
$(VIEW_COPIES): $(VIEWS_DIR)/%:
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/final/$* $@

$(VIEWS_DIR)/$(DESIGN).chains.txt: scripts/check_chains.py $(CELL_MODELS)
	@mkdir -p $(@D) $(VIEWS_WORK)
	python3 scripts/check_chains.py $(BUILD_DIR)/final/$(DESIGN).v $(CHAINS_MODELS) --balance $(CHAINS_BALANCE) \
	    --describe $@ > $(VIEWS_WORK)/chains.log || { cat $(VIEWS_WORK)/chains.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/$(DESIGN).spares.txt: scripts/spare_list.py $(SPARE_USED)
	@mkdir -p $(@D)
	python3 scripts/spare_list.py $(FINAL_DEF) $(USED_LIST) --output $@

# One timing session on the hand-off netlist and SPEF at one corner
define view_timing
	@$(1) NETLIST=$(VIEWS_DIR)/$(DESIGN).v SPEF=$(VIEWS_DIR)/$(DESIGN).spef \
	    timeout $(VIEW_TIMEOUT) openroad -threads 1 -no_init -exit scripts/view_timing.tcl > $(2) 2>&1; status=$$?; \
	echo "$(notdir $(2)): exit $$status"; \
	grep -E '^(PASS|FAIL|info|setup|hold) ' $(2); \
	if [ $$status -ne 0 ]; then tail -n 5 $(2); fi; \
	exit $$status
endef

view_mode   = $(word 1,$(subst _, ,$*))
view_corner = $(word 2,$(subst _, ,$*))

# Every session reads the hand-off netlist and SPEF.
VIEW_INPUTS := $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).spef

# Committed constraints: worst slack, the reference clock arrivals that
# place the port budgets and, in functional mode, the SRAM figures and
# scheduled offsets. The FF session also times the SS reference registers,
# which the hand-off constraints name, so it follows the SS session.
$(VIEWS_WORK)/committed_%.result: $(VIEW_INPUTS) scripts/view_timing.tcl flow/skew_schedule.tcl
	@mkdir -p $(@D)
	$(call view_timing,MODE=$(view_mode) CORNER=$(view_corner) SDC=constraints/$(DESIGN).$(view_mode).sdc \
	    RESULT=$@.new ARRIVALS=$(@:.result=.arrivals) \
	    $(if $(filter ff,$(view_corner)),REFERENCE_PINS=$(VIEWS_WORK)/committed_$(view_mode)_ss.arrivals \
	        REFERENCE_ARRIVALS=$(@:.result=.held)) \
	    $(if $(filter func,$(view_mode)),SRAMS=$(@:.result=.srams)) \
	    $(if $(filter func_ss,$*),SCHEDULE=flow/skew_schedule.tcl OFFSETS=$(@:.result=.offsets)),$(@:.result=.log))
	@mv $@.new $@

$(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/committed_$(mode)_ff.result): \
        $(VIEWS_WORK)/committed_%_ff.result: $(VIEWS_WORK)/committed_%_ss.result

# Stand-alone constraints, budgets as numbers
$(VIEWS_DIR)/$(DESIGN).%.sdc: $(VIEWS_WORK)/committed_%_ss.result $(VIEWS_WORK)/committed_%_ff.result flow/hand_off_sdc.tcl
	tclsh flow/hand_off_sdc.tcl constraints/$(DESIGN).$*.sdc $(VIEWS_WORK)/committed_$*_ss.arrivals \
	    $(VIEWS_WORK)/committed_$*_ff.arrivals $(VIEWS_WORK)/committed_$*_ff.held $@ "$(VIEW_BUILD)" "$(VIEW_COMMIT)"

# The stand-alone constraints must give the committed ones' worst setup
# slack at ss and worst hold slack at ff, overall and for the inputs and
# outputs of every port group, within 0.01 ps.
.SECONDEXPANSION:
$(VIEWS_WORK)/hand_off_%.result: $(VIEWS_WORK)/committed_%.result $(VIEW_INPUTS) \
        $(VIEWS_DIR)/$(DESIGN).$$(word 1,$$(subst _, ,$$*)).sdc scripts/view_timing.tcl
	$(call view_timing,MODE=$(view_mode) CORNER=$(view_corner) SDC=$(VIEWS_DIR)/$(DESIGN).$(view_mode).sdc \
	    RESULT=$@.new REFERENCE=$<,$(@:.result=.log))
	@mv $@.new $@

# Models from the stand-alone functional constraints without the chip's
# drivers, which would count into every arc, and without the block's
# clock uncertainty, which the chip counts again.
$(VIEWS_WORK)/model.sdc: $(VIEWS_DIR)/$(DESIGN).func.sdc
	@mkdir -p $(@D)
	grep -v -e '^set_driving_cell' -e '^set_clock_uncertainty' $< > $@
	@if grep -q -e 'set_driving_cell' -e 'set_clock_uncertainty' $@; then \
	    echo "views: $@ still sets a driver or an uncertainty"; exit 1; fi
	@grep -q '^set_timing_derate' $@ || { echo "views: $@ lost the derates"; exit 1; }

VIEW_SESSION = BUILD_DIR=$(BUILD_DIR) THREADS=1 SDC=$(VIEWS_WORK)/model.sdc \
               VIEW_BUILD="$(VIEW_BUILD)" VIEW_COMMIT="$(VIEW_COMMIT)" \
               timeout $(VIEW_TIMEOUT) $(PNR_TOOL) -exit flow/views.tcl

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_WORK)/model.sdc flow/views.tcl
	@CORNER=$* LIBERTY=$@ $(VIEW_SESSION) > $(VIEWS_WORK)/model_$*.log 2>&1 \
	    || { tail -n 20 $(VIEWS_WORK)/model_$*.log; exit 1; }
	@echo "model_$*: $@"

$(VIEW_LEF): $(VIEWS_WORK)/model.sdc flow/views.tcl
	@CORNER=ss LEF=$@ $(VIEW_SESSION) > $(VIEWS_WORK)/abstract.log 2>&1 \
	    || { tail -n 20 $(VIEWS_WORK)/abstract.log; exit 1; }
	@echo "abstract: $@"

$(VIEWS_DIR)/$(DESIGN).skew_schedule.rpt: $(VIEWS_WORK)/committed_func_ss.result $(VIEWS_WORK)/committed_func_ff.result \
        flow/skew_report.tcl
	tclsh flow/skew_report.tcl $(VIEWS_WORK)/committed_func_ss.srams $(VIEWS_WORK)/committed_func_ff.srams \
	    $(VIEWS_WORK)/committed_func_ss.offsets $@ "$(VIEW_BUILD)" "$(VIEW_COMMIT)"

# Read-back of the abstract, the models and the GDS
$(VIEWS_WORK)/models.pass: $(VIEW_LEF) $(VIEW_LIBS) scripts/check_view_models.tcl
	@DEF=$(FINAL_DEF) LEF=$(VIEW_LEF) LIBERTIES="$(VIEW_LIBS)" timeout $(VIEW_TIMEOUT) \
	    openroad -threads 1 -no_init -exit scripts/check_view_models.tcl > $(VIEWS_WORK)/models.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) ' $(VIEWS_WORK)/models.log; \
	if [ $$status -ne 0 ]; then tail -n 5 $(VIEWS_WORK)/models.log; exit 1; fi
	@touch $@

$(VIEWS_WORK)/gds.pass: $(VIEWS_DIR)/$(DESIGN).gds scripts/check_view_gds.py
	@$(PYTHON_EXE) scripts/check_view_gds.py --gds $< --def $(FINAL_DEF) --top $(DESIGN)
	@touch $@

# Each read-back must fail on a bad view: stand-alone constraints with one
# budget 200 ps late, with the zone sync output budget 10 ps kinder at SS
# and with the pixel input hold budget 10 ps kinder at FF, a netlist with a
# cell outside the kit, parasitics that miss a loaded net, a cut GDS, a die
# that the layout does not fill and a model that lost a pin. The two kinder
# budgets move no worst slack of the block, only their own group's. The
# views of the last make views run serve as the good inputs.
VIEW_TESTS := $(BUILD_DIR)/tests/views

define expect_failure
	@$(2) > $(VIEW_TESTS)/$(1).log 2>&1; status=$$?; \
	grep -E '^FAIL' $(VIEW_TESTS)/$(1).log; \
	if [ $$status -eq 0 ]; then echo "$(1): the check passed a bad input"; exit 1; fi; \
	grep -qE '^FAIL  $(3)' $(VIEW_TESTS)/$(1).log || { echo "$(1): failed for another reason"; exit 1; }
endef

VIEW_CASE = CORNER=ss timeout $(VIEW_TIMEOUT) openroad -threads 1 -no_init -exit

.PHONY: test-check-views
test-check-views: $(VIEWS_WORK)/committed_func_ss.result $(VIEWS_WORK)/committed_func_ff.result \
        $(VIEWS_DIR)/$(DESIGN).func.sdc $(VIEW_INPUTS) \
        $(VIEW_LEF) $(VIEW_LIBS) $(VIEWS_DIR)/$(DESIGN).gds
	@rm -rf $(VIEW_TESTS)
	@mkdir -p $(VIEW_TESTS)
	@awk '/^set_input_delay .* -max .*\$$stream_in$$/ { for (i = 1; i < NF; i++) if ($$i == "-max") { \
	        $$(i + 1) = sprintf("%.1f", $$(i + 1) + 200); moved++ } } 1; \
	    END { exit moved != 1 }' $(VIEWS_DIR)/$(DESIGN).func.sdc > $(VIEW_TESTS)/late_ready.sdc
	$(call expect_failure,late_ready,MODE=func SDC=$(VIEW_TESTS)/late_ready.sdc RESULT=$(VIEW_TESTS)/late_ready.result \
	    REFERENCE=$(VIEWS_WORK)/committed_func_ss.result NETLIST=$(VIEWS_DIR)/$(DESIGN).v \
	    SPEF=$(VIEWS_DIR)/$(DESIGN).spef $(VIEW_CASE) scripts/view_timing.tcl,setup func ss)
	@awk '/^set_output_delay .* -max .*zs_\*/ { for (i = 1; i < NF; i++) if ($$i == "-max") { \
	        $$(i + 1) = sprintf("%.3f", $$(i + 1) - 10); moved++ } } 1; \
	    END { exit moved != 1 }' $(VIEWS_DIR)/$(DESIGN).func.sdc > $(VIEW_TESTS)/kind_zone_sync.sdc
	$(call expect_failure,kind_zone_sync,MODE=func SDC=$(VIEW_TESTS)/kind_zone_sync.sdc \
	    RESULT=$(VIEW_TESTS)/kind_zone_sync.result REFERENCE=$(VIEWS_WORK)/committed_func_ss.result \
	    NETLIST=$(VIEWS_DIR)/$(DESIGN).v SPEF=$(VIEWS_DIR)/$(DESIGN).spef \
	    $(VIEW_CASE) scripts/view_timing.tcl,zs_ output_setup func ss)
	@awk '/^set_input_delay .* -min .*pix_\*/ { for (i = 1; i < NF; i++) if ($$i == "-min") { \
	        $$(i + 1) = sprintf("%.3f", $$(i + 1) + 10); moved++ } } 1; \
	    END { exit moved != 1 }' $(VIEWS_DIR)/$(DESIGN).func.sdc > $(VIEW_TESTS)/kind_pixel_hold.sdc
	$(call expect_failure,kind_pixel_hold,MODE=func CORNER=ff SDC=$(VIEW_TESTS)/kind_pixel_hold.sdc \
	    RESULT=$(VIEW_TESTS)/kind_pixel_hold.result REFERENCE=$(VIEWS_WORK)/committed_func_ff.result \
	    NETLIST=$(VIEWS_DIR)/$(DESIGN).v SPEF=$(VIEWS_DIR)/$(DESIGN).spef \
	    timeout $(VIEW_TIMEOUT) openroad -threads 1 -no_init -exit scripts/view_timing.tcl,pix_ input_hold func ff)
	$(call expect_failure,unknown_cell,NETLIST=tests/cases/view_unknown_cell.v \
	    $(VIEW_CASE) scripts/view_timing.tcl,netlist)
	$(call expect_failure,missing_net,NETLIST=tests/cases/view_two_buffers.v SPEF=tests/cases/view_missing_net.spef \
	    $(VIEW_CASE) scripts/view_timing.tcl,parasitics)
	@head -c 65536 $(VIEWS_DIR)/$(DESIGN).gds > $(VIEW_TESTS)/cut.gds
	$(call expect_failure,cut_gds,$(PYTHON_EXE) scripts/check_view_gds.py --gds $(VIEW_TESTS)/cut.gds \
	    --def $(FINAL_DEF) --top $(DESIGN),gds)
	$(call expect_failure,taller_die_gds,$(PYTHON_EXE) scripts/check_view_gds.py --gds $(VIEWS_DIR)/$(DESIGN).gds \
	    --def tests/cases/view_taller_die.def --top $(DESIGN),gds .*bounding box)
	$(call expect_failure,taller_die_lef,DEF=tests/cases/view_taller_die.def LEF=$(VIEW_LEF) LIBERTIES="$(VIEW_LIBS)" \
	    $(VIEW_CASE) scripts/check_view_models.tcl,lef .*size)
	@sed 's/pin("pix_valid")/pin("pix_ready")/' $(VIEWS_DIR)/$(DESIGN)_ss.lib > $(VIEW_TESTS)/$(DESIGN)_ss.lib
	$(call expect_failure,lost_pin,DEF=$(FINAL_DEF) LEF=$(VIEW_LEF) LIBERTIES=$(VIEW_TESTS)/$(DESIGN)_ss.lib \
	    $(VIEW_CASE) scripts/check_view_models.tcl,liberty )

# ------------------------------------------------------------
# Release 1.1: patched copy of the sources
# ------------------------------------------------------------

# The RTL, model and testbench of 1.0 are copied and patched, and the copy
# gets a design description whose paths name it. SAT_RANGE_MUTANT adds one
# more patch on top, for the mutants of the change.
SAT_RANGE_PATCHES := eco/sat_range/rtl.patch eco/sat_range/model.patch eco/sat_range/tb.patch
SAT_RANGE_MUTANT  ?=
SAT_RANGE_SOURCES := design.json $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv))

$(SAT_RANGE_BUILD)/stamps/src.sha256: $(SAT_RANGE_SOURCES) $(SAT_RANGE_PATCHES) $(SAT_RANGE_MUTANT) FORCE
	$(content_stamp)

$(SAT_RANGE_SRC)/design.json: $(SAT_RANGE_BUILD)/stamps/src.sha256
	@rm -rf $(SAT_RANGE_SRC)
	@mkdir -p $(SAT_RANGE_SRC)
	@cp -r rtl model tb design.json $(SAT_RANGE_SRC)/
	@for patch in $(SAT_RANGE_PATCHES) $(SAT_RANGE_MUTANT); do \
	    echo "sat-range-src: $$patch"; \
	    patch -d $(SAT_RANGE_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@python3 -c 'import json, sys; \
	    prefix = sys.argv[1] + "/"; d = json.load(open(prefix + "design.json")); \
	    d["files"] = [prefix + f for f in d["files"]]; \
	    d["bench"]["files"] = [prefix + f for f in d["bench"]["files"]]; \
	    json.dump(d, open(prefix + "design.json", "w"), indent=2)' $(SAT_RANGE_SRC)

.PHONY: sat-range-src
sat-range-src: $(SAT_RANGE_SRC)/design.json

ifneq ($(filter 1.1 1.2 1.3,$(RELEASE)),)
$(RTL_FILES): $(SAT_RANGE_SRC)/design.json ;
endif

# ------------------------------------------------------------
# Release 1.4: patched copy of the sources
# ------------------------------------------------------------

# The 1.0 sources with the 1.1 patches and then those of eco/sat_amp, in
# a copy of their own. SAT_RANGE_MUTANT goes on top of the 1.1 patches and
# SAT_AMP_MUTANT on top of all, for the mutants of either change.
SAT_AMP_PATCHES := eco/sat_amp/rtl.patch eco/sat_amp/model.patch eco/sat_amp/tb.patch
SAT_AMP_MUTANT  ?=

$(SAT_AMP_BUILD)/stamps/src.sha256: $(SAT_RANGE_SOURCES) $(SAT_RANGE_PATCHES) $(SAT_RANGE_MUTANT) \
        $(SAT_AMP_PATCHES) $(SAT_AMP_MUTANT) FORCE
	$(content_stamp)

$(SAT_AMP_SRC)/design.json: $(SAT_AMP_BUILD)/stamps/src.sha256
	@rm -rf $(SAT_AMP_SRC)
	@mkdir -p $(SAT_AMP_SRC)
	@cp -r rtl model tb design.json $(SAT_AMP_SRC)/
	@for patch in $(SAT_RANGE_PATCHES) $(SAT_RANGE_MUTANT) $(SAT_AMP_PATCHES) $(SAT_AMP_MUTANT); do \
	    echo "sat-amp-src: $$patch"; \
	    patch -d $(SAT_AMP_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@python3 -c 'import json, sys; \
	    prefix = sys.argv[1] + "/"; d = json.load(open(prefix + "design.json")); \
	    d["files"] = [prefix + f for f in d["files"]]; \
	    d["bench"]["files"] = [prefix + f for f in d["bench"]["files"]]; \
	    json.dump(d, open(prefix + "design.json", "w"), indent=2)' $(SAT_AMP_SRC)

.PHONY: sat-amp-src
sat-amp-src: $(SAT_AMP_SRC)/design.json

ifneq ($(filter 1.4 1.5,$(RELEASE)),)
$(RTL_FILES): $(SAT_AMP_SRC)/design.json ;
endif

# ------------------------------------------------------------
# Release 1.2: design description of the 1.25 GHz grade
# ------------------------------------------------------------

# The 1.1 description with the grade's clocks, whose periods are read from
# the grade table of the functional constraints, so that they are written
# once. Sign-off runs the bench at the first clock's period.
$(GRADE_BUILD)/stamps/design.sha256: $(SAT_RANGE_SRC)/design.json scripts/grade_design.py \
        constraints/$(DESIGN).func.sdc FORCE
	$(content_stamp)

$(GRADE_BUILD)/design.json: $(GRADE_BUILD)/stamps/design.sha256
	python3 scripts/grade_design.py --grade 1250 --sdc constraints/$(DESIGN).func.sdc \
	    $(SAT_RANGE_SRC)/design.json $@

.PHONY: grade-design
grade-design: $(GRADE_BUILD)/design.json

# The grade's checks read its description with the layout.
ifeq ($(RELEASE),1.2)
final: $(GRADE_BUILD)/design.json
endif

# ------------------------------------------------------------
# Releases 1.1 and 1.2: abstract and pins against 1.0
# ------------------------------------------------------------

# The chip placed and routed against the 1.0 abstract, so a later layout
# must give the same LEF, comment lines aside, and the same pins in its
# DEF. The order of the LEF's PIN blocks carries no meaning, and a layout
# read from a DEF (release 1.4) lists the supply pins first, so LEFs whose
# PIN blocks differ only in their order are equal, which the line says. MATCH_LEF and MATCH_DEF name the 1.0 files, which a test replaces.
# MATCH_KINDS=pins compares the DEF pins alone, before any views exist,
# and MATCH_THIS names another DEF of this layout than the final one.
MATCH_LEF   ?= build/swiftlet_dpe/views/$(DESIGN).lef
MATCH_DEF   ?= build/swiftlet_dpe/final/$(DESIGN).def
MATCH_DIR   ?= $(BUILD_DIR)/views_match
MATCH_KINDS ?= lef pins
MATCH_THIS  ?= $(FINAL_DEF)
LEF_BY_PIN  := python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
                   pin = re.compile(r"^  PIN (\S+)\n.*?^  END \1\n", re.M | re.S); \
                   sys.stdout.write(pin.sub("", text) + "".join(sorted(m.group(0) for m in pin.finditer(text))))'

.PHONY: views-match
views-match:
	$(call need_built,$(MATCH_DEF) $(MATCH_THIS) $(if $(filter lef,$(MATCH_KINDS)),$(MATCH_LEF) $(VIEW_LEF)))
	@rm -rf $(MATCH_DIR)
	@mkdir -p $(MATCH_DIR)
	$(if $(filter lef,$(MATCH_KINDS)),@grep -v '^#' $(MATCH_LEF) > $(MATCH_DIR)/start.lef)
	$(if $(filter lef,$(MATCH_KINDS)),@grep -v '^#' $(VIEW_LEF) > $(MATCH_DIR)/this.lef)
	@sed -n '/^PINS /,/^END PINS/p' $(MATCH_DEF) > $(MATCH_DIR)/start.pins
	@sed -n '/^PINS /,/^END PINS/p' $(MATCH_THIS) > $(MATCH_DIR)/this.pins
	@status=0; \
	for kind in $(MATCH_KINDS); do \
	    [ -s $(MATCH_DIR)/this.$$kind ] || { echo "FAIL  $$kind  nothing read from this layout"; status=1; continue; }; \
	    if cmp -s $(MATCH_DIR)/start.$$kind $(MATCH_DIR)/this.$$kind; then \
	        echo "PASS  $$kind  $$(wc -l < $(MATCH_DIR)/this.$$kind) lines equal to those of $$([ $$kind = lef ] && echo $(MATCH_LEF) || echo $(MATCH_DEF))"; \
	    elif [ $$kind = lef ] && $(LEF_BY_PIN) $(MATCH_DIR)/start.lef > $(MATCH_DIR)/start.by_pin.lef && \
	         $(LEF_BY_PIN) $(MATCH_DIR)/this.lef > $(MATCH_DIR)/this.by_pin.lef && \
	         cmp -s $(MATCH_DIR)/start.by_pin.lef $(MATCH_DIR)/this.by_pin.lef; then \
	        echo "PASS  lef  $$(wc -l < $(MATCH_DIR)/this.lef) lines equal to those of $(MATCH_LEF) with the PIN blocks in another order"; \
	    else \
	        diff $(MATCH_DIR)/start.$$kind $(MATCH_DIR)/this.$$kind > $(MATCH_DIR)/$$kind.diff; \
	        echo "FAIL  $$kind  $$(grep -c '^[<>]' $(MATCH_DIR)/$$kind.diff) lines differ, see $(MATCH_DIR)/$$kind.diff"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

.PHONY: pins-match
pins-match:
	@$(MAKE) --no-print-directory views-match MATCH_KINDS=pins

# A 1.0 abstract with the pin clk_core moved by one track and a 1.0 DEF
# with the same pin moved must each fail the comparison.
.PHONY: test-views-match
test-views-match:
	$(call need_built,$(MATCH_DEF) $(if $(filter lef,$(MATCH_KINDS)),$(MATCH_LEF)))
	@mkdir -p $(BUILD_DIR)/tests/views_match
	$(if $(filter lef,$(MATCH_KINDS)),@awk '/^  PIN clk_core$$/ { pin = 1 } pin && /RECT/ && !moved { $$2 = sprintf("%.3f", $$2 + 0.144); \
	        $$4 = sprintf("%.3f", $$4 + 0.144); moved = 1 } { print } END { exit !moved }' \
	    $(MATCH_LEF) > $(BUILD_DIR)/tests/views_match/moved_pin.lef)
	@sed '/^    - clk_core /,/PLACED/s/PLACED ( \([0-9]*\) /PLACED ( \1 1/' $(MATCH_DEF) \
	    > $(BUILD_DIR)/tests/views_match/moved_pin.def
	@! cmp -s $(MATCH_DEF) $(BUILD_DIR)/tests/views_match/moved_pin.def || { echo "the DEF case moved nothing"; exit 1; }
	@status=0; \
	for kind in $(MATCH_KINDS); do \
	    if [ $$kind = lef ]; then case=lef; files="MATCH_LEF=$(BUILD_DIR)/tests/views_match/moved_pin.lef"; \
	    else case=def; files="MATCH_DEF=$(BUILD_DIR)/tests/views_match/moved_pin.def"; fi; \
	    $(MAKE) --no-print-directory views-match $$files MATCH_KINDS="$(MATCH_KINDS)" \
	        MATCH_DIR=$(BUILD_DIR)/tests/views_match/$$case \
	        > $(BUILD_DIR)/tests/views_match/$$case.log 2>&1 && { echo "$$case: the comparison passed a moved pin"; status=1; }; \
	    grep '^FAIL' $(BUILD_DIR)/tests/views_match/$$case.log | sed "s/^/$$case: /"; \
	    grep -q "^FAIL  $$kind " $(BUILD_DIR)/tests/views_match/$$case.log || status=1; \
	done; \
	exit $$status

.PHONY: test-pins-match
test-pins-match:
	@$(MAKE) --no-print-directory test-views-match MATCH_KINDS=pins

# ------------------------------------------------------------
# Scene seeds
# ------------------------------------------------------------

# The bench is built in Verilator, as sign-off builds it but without C++
# optimization, which takes the build from about 5 minutes to under one, and
# one run is made at two seeds. Each prints its seed and a CRC of its first zone's
# samples, and the check fails unless both runs pass and the two digests
# differ. SEED_TB replaces the top of the bench for the bad-input test.
SEED_DIR     ?= $(BUILD_DIR)/scene_seed
SEED_TB      ?= tb/swiftlet_dpe_tb.sv
SEED_RUN     ?= frame
SEED_VALUES  ?= 1 2
SEED_FILES    = $(filter-out tb/swiftlet_dpe_tb.sv,$(RELEASE_10_FILES) \
                $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')) \
                $(SEED_TB)

.PHONY: check-scene-seed
check-scene-seed:
	@rm -rf $(SEED_DIR)
	@mkdir -p $(SEED_DIR)
	@start=$$(date +%s); \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    --x-initial unique --x-assign unique -j $(or $(THREADS),4) -O1 --top-module swiftlet_dpe_tb \
	    --MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	    --Mdir $(SEED_DIR)/obj -o bench model/AND2x2_ASAP7_75t_L.sv model/ICGx2_ASAP7_75t_L.sv \
	    $(SEED_FILES) > $(SEED_DIR)/build.log 2>&1 \
	    || { tail -n 20 $(SEED_DIR)/build.log; echo "check-scene-seed: the bench did not build"; exit 1; }; \
	status=0; \
	for value in $(SEED_VALUES); do \
	    timeout 300 $(SEED_DIR)/obj/bench +verilator+seed+1 +test=$(SEED_RUN) +seed=$$value \
	        +period_ns=$(BENCH_PERIOD) > $(SEED_DIR)/seed_$$value.log 2>&1; \
	    verdict=$$(grep -m 1 -E '^BENCH (PASS|FAIL)' $(SEED_DIR)/seed_$$value.log || echo 'no verdict'); \
	    digest=$$(sed -n 's/^run .* seed \([0-9]*\): scene seed \([0-9]*\), first-zone digest \([0-9a-f]*\)$$/\1 \2 \3/p' \
	        $(SEED_DIR)/seed_$$value.log); \
	    echo "seed $$value: $$verdict, seed scene digest: $${digest:-none printed}"; \
	    [ "$$verdict" = "BENCH PASS" ] && [ -n "$$digest" ] && [ "$${digest%% *}" = "$$value" ] || status=1; \
	    echo "$${digest##* }" >> $(SEED_DIR)/digests.txt; \
	done; \
	distinct=$$(sort -u $(SEED_DIR)/digests.txt | grep -c .); \
	echo "check-scene-seed: $(words $(SEED_VALUES)) runs of $(SEED_RUN), $$distinct distinct digests, $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && [ $$distinct -eq $(words $(SEED_VALUES)) ]

# The bad input is the bench with its first scene built as it was, by a
# constructor whose argument is a function call, so every seed gives the
# same scene. The check must fail on equal digests.
SEED_TEST_DIR := $(BUILD_DIR)/tests/scene_seed

.PHONY: test-check-scene-seed
test-check-scene-seed:
	@mkdir -p $(SEED_TEST_DIR)
	@sed 's/^    scene      = seeded_scene(mix(seed, 32'"'"'h5CE7_E000));/    scene      = new(mix(seed, 32'"'"'h5CE7_E000));/' \
	    tb/swiftlet_dpe_tb.sv > $(SEED_TEST_DIR)/swiftlet_dpe_tb.sv
	@[ $$(diff tb/swiftlet_dpe_tb.sv $(SEED_TEST_DIR)/swiftlet_dpe_tb.sv | grep -c '^>') -eq 1 ] \
	    || { echo "test-check-scene-seed: the bad input does not apply"; exit 1; }
	@$(MAKE) --no-print-directory check-scene-seed SEED_TB=$(SEED_TEST_DIR)/swiftlet_dpe_tb.sv \
	    SEED_DIR=$(SEED_TEST_DIR)/run > $(SEED_TEST_DIR)/run.log 2>&1; \
	status=$$?; \
	cat $(SEED_TEST_DIR)/run.log; \
	if [ $$status -eq 0 ]; then echo "check-scene-seed passed the bad bench"; exit 1; fi; \
	grep -q ', 1 distinct digests' $(SEED_TEST_DIR)/run.log || { echo "test-check-scene-seed: failed for another reason"; exit 1; }

# ------------------------------------------------------------
# Parasitics comparison
# ------------------------------------------------------------

# Two SPEF files of one layout: totals, classes, the layers of the DEF and
# the spread of the per-net ratio. The defaults are the final stage's SPEF
# and sign-off's extraction of the same layout. Any missing, truncated or
# unreadable file, and any loaded net that one file lacks, fails.
SPEF_A        ?= $(FINAL_SPEF)
SPEF_B        ?= $(BUILD_DIR)/signoff/parasitics/SS.spef
SPEF_DEF      ?= $(FINAL_DEF)
SPEF_LABELS   ?= flow sign-off
SPEF_COMPARE  ?= $(BUILD_DIR)/parasitics

.PHONY: spef-compare
spef-compare:
	@mkdir -p $(SPEF_COMPARE)
	@python3 scripts/spef_compare.py $(SPEF_A) $(SPEF_B) --label-a $(word 1,$(SPEF_LABELS)) \
	    --label-b $(word 2,$(SPEF_LABELS)) $(if $(SPEF_DEF),--def $(SPEF_DEF)) --nets $(SPEF_COMPARE)/nets.tsv \
	    > $(SPEF_COMPARE)/compare.rpt; status=$$?; cat $(SPEF_COMPARE)/compare.rpt; exit $$status

# Each bad input is SPEF_A cut down or altered: the file ends inside a net,
# the net of clk_core is left out, or the first net's total no longer
# matches its capacitors. Each must fail for its own reason.
SPEF_TEST_DIR := $(BUILD_DIR)/tests/spef_compare

.PHONY: test-spef-compare
test-spef-compare:
	@rm -rf $(SPEF_TEST_DIR)
	@mkdir -p $(SPEF_TEST_DIR)
	@awk '/^\*CAP/ {caps++} caps == 1000 {exit} {print}' $(SPEF_A) > $(SPEF_TEST_DIR)/truncated.spef
	@awk '$$1 ~ /^\*[0-9]+$$/ && $$2 == "clk_core" && id == "" {id = $$1} \
	    $$1 == "*D_NET" && ($$2 == id || $$2 == "clk_core") {skip = 1; removed++} \
	    !skip {print} skip && $$1 == "*END" {skip = 0} END {exit removed != 1}' \
	    $(SPEF_A) > $(SPEF_TEST_DIR)/missing.spef \
	    || { echo "test-spef-compare: the net of clk_core was not found once"; exit 1; }
	@awk '$$1 == "*D_NET" && !done {$$3 = $$3 * 2; done = 1} {print}' $(SPEF_A) > $(SPEF_TEST_DIR)/altered.spef
	@status=0; \
	for case in truncated:'ends inside net' missing:'nets missing: clk_core' altered:'its capacitors'; do \
	    name=$${case%%:*}; reason=$${case#*:}; \
	    python3 scripts/spef_compare.py $(SPEF_TEST_DIR)/$$name.spef $(SPEF_B) > $(SPEF_TEST_DIR)/$$name.log 2>&1 \
	        && { echo "$$name: spef_compare passed a bad input"; status=1; continue; }; \
	    grep -q "$$reason" $(SPEF_TEST_DIR)/$$name.log \
	        || { echo "$$name: failed for another reason"; status=1; }; \
	    echo "$$name: $$(grep -m 1 FAIL $(SPEF_TEST_DIR)/$$name.log)"; \
	done; \
	exit $$status

# One wire on each layer, alone and among neighbours and planes, extracted
# by the router and by OpenRCX and set against the rules file's tables
# (run record r21).
CASES_DIR ?= $(BUILD_DIR)/parasitics/cases

.PHONY: parasitics-cases
parasitics-cases:
	@python3 scripts/parasitics_cases.py --rules $(PLATFORM_DIR)/rcx_patterns.rules --out $(CASES_DIR) \
	    --tool router=$(PNR_TOOL) --tool openrcx=openroad --jobs $(or $(THREADS),4) | tee $(CASES_DIR).rpt; \
	exit $${PIPESTATUS[0]}

# ------------------------------------------------------------
# Hold gap between the flow and sign-off
# ------------------------------------------------------------

# The flow's hold slack of every endpoint within HOLD_GAP_WINDOW ps, read as
# the ECO stage's timing reads it (one mode and corner, the flow's SPEF),
# is joined with sign-off's rows of the same mode and corner. The gap is
# given over the endpoints within HOLD_GAP_NEAR ps in sign-off. The grade's
# constraints take DPE_GRADE, which RELEASE=1.2 exports.
HOLD_GAP_MODE    ?= func
HOLD_GAP_CORNER  ?= ff
HOLD_GAP_CORNERS ?= ff ss
HOLD_GAP_LAYOUT  ?= $(FINAL_DB)
HOLD_GAP_SPEF    ?= $(FINAL_SPEF)
HOLD_GAP_TIMING  ?= $(SIGNOFF_DIR)/timing
HOLD_GAP_DIR     ?= $(BUILD_DIR)/hold_gap
HOLD_GAP_WINDOW  ?= 40
HOLD_GAP_NEAR    ?= 20
HOLD_GAP_TARGET  ?= 10
HOLD_GAP_TIMEOUT ?= 900
hold_gap_tag      = $(subst ff,FF,$(subst ss,SS,$(subst tt,TT,$(1))))
HOLD_GAP_FLOW    ?= $(HOLD_GAP_DIR)/flow_$(HOLD_GAP_MODE)_$(HOLD_GAP_CORNER).tsv
HOLD_GAP_SIGNOFF ?= $(HOLD_GAP_TIMING)/$(HOLD_GAP_MODE)/$(call hold_gap_tag,$(HOLD_GAP_CORNER))/sta.tsv

.PHONY: hold-endpoints
hold-endpoints:
	@[ -e $(HOLD_GAP_LAYOUT) ] && [ -e $(HOLD_GAP_SPEF) ] \
	    || { echo "hold-endpoints: $(HOLD_GAP_LAYOUT) or $(HOLD_GAP_SPEF) is missing"; exit 1; }
	@mkdir -p $(dir $(HOLD_GAP_FLOW))
	@rm -f $(HOLD_GAP_FLOW)
	@start=$$(date +%s); \
	MODE=$(HOLD_GAP_MODE) CORNER=$(HOLD_GAP_CORNER) LAYOUT=$(HOLD_GAP_LAYOUT) SPEF=$(HOLD_GAP_SPEF) \
	    SDC=constraints/$(DESIGN).$(HOLD_GAP_MODE).sdc WINDOW=$(HOLD_GAP_WINDOW) REPORT=$(HOLD_GAP_FLOW) \
	    timeout $(HOLD_GAP_TIMEOUT) $(PNR_TOOL) -exit scripts/hold_endpoints.tcl \
	    > $(basename $(HOLD_GAP_FLOW)).log 2>&1 \
	    || { tail -n 5 $(basename $(HOLD_GAP_FLOW)).log; echo "hold-endpoints: the session failed"; exit 1; }; \
	tail -n 1 $(basename $(HOLD_GAP_FLOW)).log; \
	echo "hold-endpoints $(HOLD_GAP_MODE) $(HOLD_GAP_CORNER) $$(( $$(date +%s) - start )) s"

# The report is kept only when the join succeeds, so a failed run leaves
# no partial report beside the flow's file.
HOLD_GAP_REPORT ?= $(basename $(HOLD_GAP_FLOW)).gap.txt

.PHONY: hold-gap
hold-gap:
	@rm -f $(HOLD_GAP_REPORT)
	@python3 scripts/hold_gap.py $(HOLD_GAP_FLOW) $(HOLD_GAP_SIGNOFF) --near $(HOLD_GAP_NEAR) \
	    --target $(HOLD_GAP_TARGET) > $(HOLD_GAP_REPORT).part || { rm -f $(HOLD_GAP_REPORT).part; exit 1; }
	@mv $(HOLD_GAP_REPORT).part $(HOLD_GAP_REPORT)
	@cat $(HOLD_GAP_REPORT)

# Both steps for each mode and every corner of HOLD_GAP_CORNERS
.PHONY: hold-gaps
hold-gaps:
	@mkdir -p $(HOLD_GAP_DIR)
	@for mode in func shift; do for corner in $(HOLD_GAP_CORNERS); do \
	    $(MAKE) --no-print-directory hold-endpoints hold-gap HOLD_GAP_MODE=$$mode HOLD_GAP_CORNER=$$corner \
	        HOLD_GAP_FLOW=$(HOLD_GAP_DIR)/flow_$${mode}_$$corner.tsv \
	        HOLD_GAP_SIGNOFF=$(HOLD_GAP_TIMING)/$$mode/$$(echo $$corner | tr a-z A-Z)/sta.tsv \
	        > $(HOLD_GAP_DIR)/$${mode}_$$corner.out 2>&1 \
	        || { cat $(HOLD_GAP_DIR)/$${mode}_$$corner.out; exit 1; }; \
	    grep -E '^(hold-endpoints|near endpoints +[0-9]|repair margin)' $(HOLD_GAP_DIR)/$${mode}_$$corner.out \
	        | sed "s/^/$$mode $$corner: /"; \
	done; done

# Each case must stop the join with its own message: a flow file cut short,
# a sign-off file cut short, an unparsed line on either side, no endpoint
# in common, a near endpoint that the flow's file lacks, a worst row that
# no hold row bears out, files of two modes and a missing file. The
# session must fail on a file that is no layout, and leave no report, and
# a failed join must leave no report either.
HOLD_GAP_CASES := tests/cases/hold_gap
HOLD_GAP_TESTS := $(BUILD_DIR)/tests/hold_gap

define hold_gap_case
	@if python3 scripts/hold_gap.py $(2) $(3) > $(HOLD_GAP_TESTS)/$(1).log 2>&1; then \
	    echo "$(1): the join passed a bad input"; exit 1; fi; \
	grep -q '^hold_gap: .*$(4)' $(HOLD_GAP_TESTS)/$(1).log \
	    || { cat $(HOLD_GAP_TESTS)/$(1).log; echo "$(1): failed for another reason"; exit 1; }; \
	echo "$(1): $$(grep '^hold_gap: ' $(HOLD_GAP_TESTS)/$(1).log)"
endef

.PHONY: test-hold-gap
test-hold-gap:
	@rm -rf $(HOLD_GAP_TESTS)
	@mkdir -p $(HOLD_GAP_TESTS)
	@python3 scripts/hold_gap.py $(HOLD_GAP_CASES)/flow.tsv $(HOLD_GAP_CASES)/signoff.tsv \
	    > $(HOLD_GAP_TESTS)/good.log 2>&1 || { cat $(HOLD_GAP_TESTS)/good.log; echo "good: the join failed"; exit 1; }
	@grep -qE '^near endpoints +5 +\+3\.000 ' $(HOLD_GAP_TESTS)/good.log \
	    || { cat $(HOLD_GAP_TESTS)/good.log; echo "good: not the case's largest gap of 3.000 ps"; exit 1; }
	@echo "good: $$(grep -E '^near endpoints +[0-9]' $(HOLD_GAP_TESTS)/good.log)"
	@head -n 5 $(HOLD_GAP_CASES)/flow.tsv > $(HOLD_GAP_TESTS)/flow_cut.tsv
	@head -c -20 $(HOLD_GAP_CASES)/signoff.tsv > $(HOLD_GAP_TESTS)/signoff_cut.tsv
	@sed '4s/^14\.310/14.31 ps/' $(HOLD_GAP_CASES)/flow.tsv > $(HOLD_GAP_TESTS)/flow_unparsed.tsv
	@sed '/divide4_range_base/s/\t0\.011300\t/\t0.011300/' $(HOLD_GAP_CASES)/signoff.tsv \
	    > $(HOLD_GAP_TESTS)/signoff_unparsed.tsv
	@sed 's/^\([^#][^\t]*\t[^\t]*\t\)u_/\1x_/; s/^\([^#][^\t]*\t[^\t]*\t\)m_/\1x_/' $(HOLD_GAP_CASES)/flow.tsv \
	    > $(HOLD_GAP_TESTS)/flow_renamed.tsv
	@sed -e '/u_cordic0_f1.quadrant_x/d' -e 's/^# end\t6 /# end\t5 /' $(HOLD_GAP_CASES)/flow.tsv \
	    > $(HOLD_GAP_TESTS)/flow_missing_near.tsv
	@sed '/^slack\tmin\thold\t0\t0\.011300\t/d' $(HOLD_GAP_CASES)/signoff.tsv > $(HOLD_GAP_TESTS)/signoff_no_worst.tsv
	$(call hold_gap_case,flow_cut,$(HOLD_GAP_TESTS)/flow_cut.tsv,$(HOLD_GAP_CASES)/signoff.tsv,cut short)
	$(call hold_gap_case,signoff_cut,$(HOLD_GAP_CASES)/flow.tsv,$(HOLD_GAP_TESTS)/signoff_cut.tsv,cut short)
	$(call hold_gap_case,flow_unparsed,$(HOLD_GAP_TESTS)/flow_unparsed.tsv,$(HOLD_GAP_CASES)/signoff.tsv,not a number)
	$(call hold_gap_case,signoff_unparsed,$(HOLD_GAP_CASES)/flow.tsv,$(HOLD_GAP_TESTS)/signoff_unparsed.tsv,unparsed hold row)
	$(call hold_gap_case,no_match,$(HOLD_GAP_TESTS)/flow_renamed.tsv,$(HOLD_GAP_CASES)/signoff.tsv,no endpoint of the flow)
	$(call hold_gap_case,missing_near,$(HOLD_GAP_TESTS)/flow_missing_near.tsv,$(HOLD_GAP_CASES)/signoff.tsv,have no flow row)
	$(call hold_gap_case,no_worst,$(HOLD_GAP_CASES)/flow.tsv,$(HOLD_GAP_TESTS)/signoff_no_worst.tsv,the least hold row)
	@mkdir -p $(HOLD_GAP_TESTS)/timing/shift/FF
	@cp $(HOLD_GAP_CASES)/signoff.tsv $(HOLD_GAP_TESTS)/timing/shift/FF/sta.tsv
	$(call hold_gap_case,other_mode,$(HOLD_GAP_CASES)/flow.tsv,$(HOLD_GAP_TESTS)/timing/shift/FF/sta.tsv,of shift FF)
	$(call hold_gap_case,missing_file,$(HOLD_GAP_TESTS)/none.tsv,$(HOLD_GAP_CASES)/signoff.tsv,no such file)
	@$(MAKE) --no-print-directory hold-endpoints HOLD_GAP_LAYOUT=$(HOLD_GAP_CASES)/signoff.tsv \
	    HOLD_GAP_SPEF=$(HOLD_GAP_CASES)/signoff.tsv HOLD_GAP_FLOW=$(HOLD_GAP_TESTS)/session.tsv \
	    > $(HOLD_GAP_TESTS)/session.out 2>&1 && { echo "session: passed a layout that is no layout"; exit 1; }; \
	grep -q '^hold-endpoints: the session failed' $(HOLD_GAP_TESTS)/session.out \
	    || { cat $(HOLD_GAP_TESTS)/session.out; echo "session: failed for another reason"; exit 1; }; \
	[ ! -e $(HOLD_GAP_TESTS)/session.tsv ] || { echo "session: a failed session left $(HOLD_GAP_TESTS)/session.tsv"; exit 1; }; \
	echo "session: $$(grep -m 1 -E '^(Error|\[ERROR)' $(HOLD_GAP_TESTS)/session.out)"
	@touch $(HOLD_GAP_TESTS)/flow_cut.gap.txt
	@$(MAKE) --no-print-directory hold-gap HOLD_GAP_FLOW=$(HOLD_GAP_TESTS)/flow_cut.tsv \
	    HOLD_GAP_SIGNOFF=$(HOLD_GAP_CASES)/signoff.tsv > $(HOLD_GAP_TESTS)/report.out 2>&1 \
	    && { echo "report: make hold-gap passed a file cut short"; exit 1; }; \
	[ ! -e $(HOLD_GAP_TESTS)/flow_cut.gap.txt ] && [ ! -e $(HOLD_GAP_TESTS)/flow_cut.gap.txt.part ] \
	    || { echo "report: a failed join left a report"; exit 1; }; \
	echo "report: a failed join left no report"
