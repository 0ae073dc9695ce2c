# ============================================================
# Makefile    Swiftlet-DPE build, layout flow and checks
# ============================================================

include tools/tools.mk
include tools/sim.mk
include flow/config.mk

SHELL := /bin/bash

export BUILD_DIR FLOW_HOME

FLOW_SDC := constraints/$(DESIGN).func.sdc
SIGNOFF  := signoff/$(DESIGN).toml

# ------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------

# A stage reruns when the checksums of its inputs change, whatever their
# dates. The stamp is rewritten only when the list of sums differs, so an
# unchanged input leaves the stage alone.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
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

# ------------------------------------------------------------
# Floorplan, scan swap and power grid
# ------------------------------------------------------------

FLOORPLAN_DEF := $(BUILD_DIR)/floorplan/$(DESIGN).def
SCAN_DB       := $(BUILD_DIR)/scan/$(DESIGN).odb
PDN_DB        := $(BUILD_DIR)/pdn/$(DESIGN).odb
GLOBAL_DB     := $(BUILD_DIR)/global/$(DESIGN).odb
PLACED_DB     := $(BUILD_DIR)/place/$(DESIGN).odb
PLACED_DEF    := $(BUILD_DIR)/place/$(DESIGN).def

$(BUILD_DIR)/stamps/floorplan.sha256: $(SYNTH_NETLIST) flow/setup.tcl flow/floorplan.tcl flow/scan.tcl FORCE
	$(content_stamp)

$(FLOORPLAN_DEF) $(SCAN_DB) &: $(BUILD_DIR)/stamps/floorplan.sha256
	$(call run_stage,floorplan,NETLIST=$(SYNTH_NETLIST) $(PNR_TOOL) -exit flow/floorplan.tcl)

$(BUILD_DIR)/stamps/pdn.sha256: $(SCAN_DB) flow/setup.tcl flow/pdn.tcl FORCE
	$(content_stamp)

$(PDN_DB): $(BUILD_DIR)/stamps/pdn.sha256
	$(call run_stage,pdn,$(PNR_TOOL) -exit flow/pdn.tcl)

.PHONY: floorplan
floorplan: $(PDN_DB)

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------

$(BUILD_DIR)/stamps/place.sha256: $(PDN_DB) $(FLOW_SDC) flow/setup.tcl flow/scan.tcl flow/place.tcl FORCE
	$(content_stamp)

$(PLACED_DB) $(PLACED_DEF) $(GLOBAL_DB) &: $(BUILD_DIR)/stamps/place.sha256
	$(call run_stage,place,SDC=$(FLOW_SDC) $(PNR_TOOL) -exit flow/place.tcl)

.PHONY: place
place: $(PLACED_DB)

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
check-floorplan: $(PLACED_DEF)
	START_DEF=$(FLOORPLAN_DEF) PLACED_DEF=$(PLACED_DEF) \
	    openroad -threads $(THREADS) -exit scripts/check_floorplan.tcl

# The case holds the rows, SRAMs, ports and blockages of a floorplan with
# one SRAM turned. It has no cells, nets or grid, so the items that need
# them are skipped, and the check must fail on that SRAM alone.
CASE_SKIP := start_utilization mesh_layers_power scan_swap chain chains_per_domain chain_coverage

.PHONY: test-check-floorplan
test-check-floorplan:
	@mkdir -p $(BUILD_DIR)/tests
	@START_DEF=tests/cases/rotated_sram.def PLACED_DEF=tests/cases/rotated_sram.def CHECK_SKIP="$(CASE_SKIP)" \
	    openroad -threads $(THREADS) -exit scripts/check_floorplan.tcl \
	    > $(BUILD_DIR)/tests/rotated_sram.log 2>&1; status=$$?; \
	grep '^FAIL' $(BUILD_DIR)/tests/rotated_sram.log; \
	if [ $$status -eq 0 ]; then echo "the check passed a turned SRAM"; exit 1; fi; \
	[ $$(grep -c '^FAIL' $(BUILD_DIR)/tests/rotated_sram.log) -eq 1 ] && \
	    grep -q '^FAIL  *orientation  *u_accum_lane1.u_odd2.u_macro' $(BUILD_DIR)/tests/rotated_sram.log

# ------------------------------------------------------------
# Early sign-off on the placed layout
# ------------------------------------------------------------

.PHONY: early
early: $(PLACED_DEF)
	signoff run $(SIGNOFF) -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD_DIR)/early

# ------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------

.PHONY: picture
picture: $(PLACED_DEF)
	DEF=$(PLACED_DEF) PICTURE=$(BUILD_DIR)/place/$(DESIGN).png QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(THREADS) -exit scripts/layout_picture.tcl

# ------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------

.PHONY: ci
ci:
	scripts/ci.sh
