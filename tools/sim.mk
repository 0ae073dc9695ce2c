# ============================================================
# sim.mk    Simulator rules for the scan and reset checks
# ============================================================

# ------------------------------------------------------------
# Simulator
# ------------------------------------------------------------

# Four states, every register and memory starting unknown, no delays
SIM_THREADS ?= $(or $(THREADS),4)
SIM_FLAGS    = --timescale 1ns/1ps --threads $(SIM_THREADS)

# $(call simulate,TOP,FILE LIST,LOG[,PLUSARGS])
simulate = $(SIM_TOOL) sim --top $(1) $(SIM_FLAGS) -f $(2) $(4) > $(3) 2>&1

# ------------------------------------------------------------
# Cell models
# ------------------------------------------------------------

# Behavioural models of the kit's cells are made from the Liberty files
# that synthesis reads. The clock gate has no function there and the
# SRAM view none at all, so both take the project's own models.
SIM_DIR     := $(BUILD_DIR)/sim
CELL_MODELS := $(SIM_DIR)/cells.v
OWN_MODELS  := model/ICGx2_ASAP7_75t_L.sv model/fakeram_256x64.sv
MODEL_LIBS  := $(filter-out %/fakeram_256x64.lib,$(CELL_LIBS))

$(CELL_MODELS): $(MODEL_LIBS)
	@mkdir -p $(@D)
	@echo "cell models: $@"
	@yosys -q -l $(SIM_DIR)/cells.log \
	    -p '$(foreach lib,$(MODEL_LIBS),read_liberty -ignore_miss_func $(lib); )write_verilog -noattr $@'

# ------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------

SCAN_NETLIST ?= $(BUILD_DIR)/place/$(DESIGN).v
SCAN_DIR     ?= $(BUILD_DIR)/check_scan

# The trace and the flush both run, and either one fails the check.
.PHONY: check-scan
check-scan: $(CELL_MODELS)
	$(call need_built,$(SCAN_NETLIST))
	@rm -rf $(SCAN_DIR)
	@mkdir -p $(SCAN_DIR)
	@start=$$(date +%s); \
	python3 scripts/scan_chains.py $(SCAN_NETLIST) $(CELL_MODELS) $(OWN_MODELS) \
	    --package $(SCAN_DIR)/scan_chains_pkg.sv --stubs $(SCAN_DIR)/stubs.v > $(SCAN_DIR)/chains.txt; \
	trace=$$?; \
	grep -E 'FAIL|scan flops' $(SCAN_DIR)/chains.txt; \
	printf '%s\n' $(CELL_MODELS) $(SCAN_DIR)/stubs.v $(OWN_MODELS) $(SCAN_DIR)/scan_chains_pkg.sv \
	    $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv > $(SCAN_DIR)/files.f; \
	$(call simulate,scan_shift_tb,$(SCAN_DIR)/files.f,$(SCAN_DIR)/scan.log); \
	flush=$$?; \
	grep -v '^ *Time:' $(SCAN_DIR)/scan.log; \
	echo "check-scan: $(SCAN_NETLIST), trace exit $$trace, flush exit $$flush, $$(( $$(date +%s) - start )) s"; \
	[ $$trace -eq 0 ] && [ $$flush -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_DIR)/scan.log

# Bad netlists are made from the good one: chain 5 cut in its middle, and
# the middle flops of chains 3 and 4 trading scan inputs. The flush must
# fail on exactly those chains.
SCAN_TEST_DIR := $(BUILD_DIR)/tests/check_scan

.PHONY: test-check-scan
test-check-scan: $(CELL_MODELS)
	$(call need_built,$(SCAN_NETLIST))
	@mkdir -p $(SCAN_TEST_DIR)
	@status=0; \
	for case in cut:5 swap:3,4; do \
	    fault=$${case%%:*}; \
	    chains=$${case#*:}; \
	    python3 scripts/scan_fault.py $(SCAN_NETLIST) $(CELL_MODELS) $(OWN_MODELS) \
	        --$$fault $${chains/,/ } --output $(SCAN_TEST_DIR)/$$fault.v || exit 1; \
	    if $(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(SCAN_TEST_DIR)/$$fault.v \
	        SCAN_DIR=$(SCAN_TEST_DIR)/$$fault > $(SCAN_TEST_DIR)/$$fault.log 2>&1; then \
	        echo "check-scan passed the $$fault netlist"; \
	        status=1; \
	        continue; \
	    fi; \
	    failed=$$(awk '$$NF == "FAIL" { printf "%s%s", separator, $$1; separator = "," }' \
	        $(SCAN_TEST_DIR)/$$fault/scan.log); \
	    echo "$$fault: the flush failed on chains $${failed:-none}, expected $$chains"; \
	    [ "$$failed" = "$$chains" ] || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------
# Control outputs after reset, in four states
# ------------------------------------------------------------

# The RTL always runs, then each netlist of RESET_NETLISTS (may be empty).
RESET_RTL      ?= $(RTL_FILES)
RESET_NETLISTS ?= $(SYNTH_NETLIST)
RESET_DIR      ?= $(BUILD_DIR)/check_reset

.PHONY: check-reset
check-reset: $(if $(RESET_NETLISTS),$(CELL_MODELS))
	$(call need_built,$(RESET_NETLISTS))
	@rm -rf $(RESET_DIR)
	@mkdir -p $(RESET_DIR)
	@start=$$(date +%s); \
	status=0; \
	printf '%s\n' model/AND2x2_ASAP7_75t_L.sv $(OWN_MODELS) $(RESET_RTL) \
	    tests/reset/reset_check_tb.sv > $(RESET_DIR)/rtl.f; \
	$(call simulate,reset_check_tb,$(RESET_DIR)/rtl.f,$(RESET_DIR)/rtl.log,$(RESET_PLUSARGS)) || status=1; \
	grep -q '^RESET PASS' $(RESET_DIR)/rtl.log || status=1; \
	echo "RTL:"; \
	grep -v '^ *Time:' $(RESET_DIR)/rtl.log; \
	index=0; \
	for netlist in $(RESET_NETLISTS); do \
	    index=$$((index + 1)); \
	    run=$(RESET_DIR)/netlist$$index; \
	    python3 scripts/netlist.py stubs $$netlist $(DESIGN) $$run.stubs.v \
	        $(CELL_MODELS) $(OWN_MODELS) || status=1; \
	    printf '%s\n' $(CELL_MODELS) $$run.stubs.v $(OWN_MODELS) $$netlist \
	        tests/reset/reset_check_tb.sv > $$run.f; \
	    $(call simulate,reset_check_tb,$$run.f,$$run.log,$(RESET_PLUSARGS)) || status=1; \
	    grep -q '^RESET PASS' $$run.log || status=1; \
	    echo "$$netlist:"; \
	    grep -v '^ *Time:' $$run.log; \
	done; \
	echo "check-reset: $$(( $$(date +%s) - start )) s"; \
	exit $$status

# The bad input is the RTL with the reset of s_axil_bvalid taken out of a
# copy of dpe_csr.sv. The check must fail and name that output.
RESET_TEST_DIR := $(BUILD_DIR)/tests/check_reset

.PHONY: test-check-reset
test-check-reset:
	@mkdir -p $(RESET_TEST_DIR)
	@python3 scripts/drop_reset.py $(filter %rtl/dpe_csr.sv,$(RTL_FILES)) s_axil_bvalid $(RESET_TEST_DIR)/dpe_csr.sv
	@$(MAKE) --no-print-directory check-reset RESET_NETLISTS= RESET_DIR=$(RESET_TEST_DIR)/run \
	    RESET_RTL="$(patsubst %rtl/dpe_csr.sv,$(RESET_TEST_DIR)/dpe_csr.sv,$(RTL_FILES))" \
	    > $(RESET_TEST_DIR)/run.log 2>&1; \
	status=$$?; \
	grep '^s_axil_bvalid unknown' $(RESET_TEST_DIR)/run/rtl.log; \
	if [ $$status -eq 0 ]; then echo "check-reset passed an unreset s_axil_bvalid"; exit 1; fi; \
	grep -q '^s_axil_bvalid unknown' $(RESET_TEST_DIR)/run/rtl.log

# ------------------------------------------------------------
# Top testbench
# ------------------------------------------------------------

# make sim TEST=frame runs one run of the self-checking testbench, and
# make sim-all every run that design.json lists (in parallel under -j).
# The kit's cells in the RTL take the project's own models.
DESIGN_JSON  ?= design.json
# A description that a target writes (RELEASE=1.2) may not exist yet when
# make reads this file, and its values are then empty.
design_value  = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print($(1))' 2> /dev/null)

BENCH_TOP    := $(call design_value,d["bench"]["top"])
BENCH_FILES  := $(call design_value," ".join(d["bench"]["files"]))
BENCH_RUNS   := $(call design_value," ".join(p.split("=", 1)[1] for p in d["bench"]["plusargs"]))
BENCH_PERIOD := $(call design_value,d["clocks"][0]["period_ns"])
BENCH_DIR    := $(BUILD_DIR)/bench
BENCH_LIST   := $(BENCH_DIR)/files.f
TEST         ?= frame

$(BENCH_LIST): $(DESIGN_JSON)
	@mkdir -p $(@D)
	@printf '%s\n' model/AND2x2_ASAP7_75t_L.sv model/ICGx2_ASAP7_75t_L.sv $(RTL_FILES) $(BENCH_FILES) > $@

# $(call bench_run,NAME) leaves the log and the wall time in BENCH_DIR
bench_run = start=$$(date +%s.%N); \
	$(SIM_TOOL) sim --top $(BENCH_TOP) $(SIM_FLAGS) -f $(BENCH_LIST) +test=$(1) +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_DIR)/$(1).log 2>&1; \
	echo "$$(date +%s.%N) - $$start" | bc > $(BENCH_DIR)/$(1).seconds

.PHONY: sim
sim: $(BENCH_LIST)
	@$(call bench_run,$(TEST))
	@grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$(TEST).log || tail -n 5 $(BENCH_DIR)/$(TEST).log
	@grep -q '^BENCH PASS' $(BENCH_DIR)/$(TEST).log

BENCH_TARGETS := $(addprefix sim-run-,$(BENCH_RUNS))

.PHONY: sim-all $(BENCH_TARGETS)
sim-all: $(BENCH_TARGETS)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	    verdict=$$(grep -m 1 -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.log || echo 'no verdict'); \
	    printf '%-12s %-12s %6.1f s\n' $$run "$$verdict" $$(cat $(BENCH_DIR)/$$run.seconds); \
	    [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

$(BENCH_TARGETS): sim-run-%: $(BENCH_LIST)
	@$(call bench_run,$*)

# ------------------------------------------------------------
# Zone order at the fusion inputs
# ------------------------------------------------------------

# The sign-off bench may not bind into the design, so the order that the
# fusion read-select proof assumes is checked here, in every run of the
# bench on the RTL, by a checker bound into both fusion units. Each run
# must pass with both units bound and no order error (the register run
# sends no pixels, so its units check none).
ZONE_ORDER_DIR ?= $(BUILD_DIR)/zone_order
ZONE_ORDER_RTL ?= $(RTL_FILES)

.PHONY: check-zone-order
check-zone-order:
	@rm -rf $(ZONE_ORDER_DIR)
	@mkdir -p $(ZONE_ORDER_DIR)
	@printf '%s\n' model/AND2x2_ASAP7_75t_L.sv model/ICGx2_ASAP7_75t_L.sv $(ZONE_ORDER_RTL) $(BENCH_FILES) \
	    tests/zone_order/dpe_fusion_order_check.sv > $(ZONE_ORDER_DIR)/files.f
	@status=0; \
	for run in $(BENCH_RUNS); do \
	    $(SIM_TOOL) sim --top $(BENCH_TOP) $(SIM_FLAGS) -f $(ZONE_ORDER_DIR)/files.f +test=$$run \
	        +period_ns=$(BENCH_PERIOD) > $(ZONE_ORDER_DIR)/$$run.log 2>&1; \
	    exit_code=$$?; \
	    units=$$(grep -c 'u_order_check: [0-9]* pairs checked' $(ZONE_ORDER_DIR)/$$run.log); \
	    pairs=$$(sed -n 's/.*u_order_check: \([0-9]*\) pairs checked.*/\1/p' $(ZONE_ORDER_DIR)/$$run.log | paste -sd+ | bc); \
	    verdict=$$(grep -m 1 -E '^BENCH (PASS|FAIL)' $(ZONE_ORDER_DIR)/$$run.log || echo 'no verdict'); \
	    errors=$$(grep -c -E 'row-0 pair|odd pixel|even pixel' $(ZONE_ORDER_DIR)/$$run.log); \
	    printf '%-12s %-12s exit %d, %d units, %s pairs checked, %d order errors\n' $$run "$$verdict" $$exit_code \
	        $$units "$${pairs:-0}" $$errors; \
	    [ $$exit_code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && [ $$units -eq 2 ] && [ $$errors -eq 0 ] || status=1; \
	done; \
	exit $$status

# The bad input is a copy of the RTL whose lane-0 fusion unit sees even
# pairs as held row-7 pairs and odd pairs as blended row-0 pairs. The check
# must fail with an order error in the frame run.
ZONE_ORDER_TEST_DIR := $(BUILD_DIR)/tests/zone_order

.PHONY: test-check-zone-order
test-check-zone-order:
	@mkdir -p $(ZONE_ORDER_TEST_DIR)
	@sed -e 's/^    \.in_row        (conf0_row),/    .in_row        (conf0_pair[0] ? 3'"'"'d0 : 3'"'"'d7),/' \
	    -e '/u_fusion0 (/,/);/s/^    \.in_zone_\(first\|last\) *(conf0_zone_\(first\|last\)),/    .in_zone_\1 (1'"'"'b0),/' \
	    $(filter %rtl/swiftlet_dpe.sv,$(RTL_FILES)) > $(ZONE_ORDER_TEST_DIR)/swiftlet_dpe.sv
	@[ $$(diff $(filter %rtl/swiftlet_dpe.sv,$(RTL_FILES)) $(ZONE_ORDER_TEST_DIR)/swiftlet_dpe.sv | grep -c '^>') -eq 3 ] \
	    || { echo "test-check-zone-order: the bad input does not apply"; exit 1; }
	@$(MAKE) --no-print-directory check-zone-order BENCH_RUNS=frame ZONE_ORDER_DIR=$(ZONE_ORDER_TEST_DIR)/run \
	    ZONE_ORDER_RTL="$(patsubst %rtl/swiftlet_dpe.sv,$(ZONE_ORDER_TEST_DIR)/swiftlet_dpe.sv,$(RTL_FILES))" \
	    > $(ZONE_ORDER_TEST_DIR)/run.log 2>&1; \
	status=$$?; \
	cat $(ZONE_ORDER_TEST_DIR)/run.log; \
	if [ $$status -eq 0 ]; then echo "check-zone-order passed the bad RTL"; exit 1; fi; \
	grep -m 1 'row-0 pair .* follows a held row-7 pair' $(ZONE_ORDER_TEST_DIR)/run/frame.log
