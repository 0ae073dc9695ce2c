# ============================================================
# chains.mk    Scan chain and hold-class checks on the final layout
# ============================================================

# ------------------------------------------------------------
# Scan chains of the final netlist
# ------------------------------------------------------------

# The chains that ship are those of the final netlist, since release 1.5
# orders them again after the clock tree. Releases up to 1.4 were stitched
# with a synchronizer pair as one unit, and their chains are balanced in
# those units (the clk_core chains hold 921 to 926 flops). Later releases
# are balanced in flops.
CHAINS_NETLIST ?= $(BUILD_DIR)/final/$(DESIGN).v
CHAINS_DIR     ?= $(BUILD_DIR)/check_chains
CHAINS_MODELS   = $(CELL_MODELS) $(OWN_MODELS)
CHAINS_BALANCE ?= $(if $(filter 1.0 1.1 1.2 1.3 1.4,$(RELEASE)),units,flops)

.PHONY: check-chains
check-chains: $(CELL_MODELS)
	$(call need_built,$(CHAINS_NETLIST))
	@mkdir -p $(CHAINS_DIR)
	@python3 scripts/check_chains.py $(CHAINS_NETLIST) $(CHAINS_MODELS) --balance $(CHAINS_BALANCE) \
	    > $(CHAINS_DIR)/chains.txt 2>&1; status=$$?; \
	cat $(CHAINS_DIR)/chains.txt; \
	exit $$status

# Bad copies of the netlist, each of which must fail the check on exactly
# its listed items. A chain over 1,000 flops cannot keep the chain counts
# and balance of its domain, so the joined chains of clk_pix also fail the
# count, and the limit case runs the good netlist with a limit of 100
# flops. A broken chain leaves flops or a scan_out gate behind, so the cut
# and crossed cases fail those items too.
CHAINS_CASE_DIR  := $(BUILD_DIR)/tests/chains
CHAINS_CASE_JOBS ?= 4
CHAINS_CASES     := cut:chain,chain_scan_out_gate,chain_coverage crossed:chain,chain_scan_out_gate \
                    domain:chain_domain port:chains_per_domain joined:chain_length,chains_per_domain \
                    limit:chain_length balance:chain_balance sync:chain_sync gate:chain_scan_out_gate \
                    off:chain_coverage $(if $(filter-out 0,$(SPARE_GROUPS)),spare:chain_spare)
CHAINS_MADE       = $(filter-out limit,$(foreach case,$(CHAINS_CASES),$(firstword $(subst :, ,$(case)))))

.PHONY: test-check-chains
test-check-chains: $(CELL_MODELS)
	$(call need_built,$(CHAINS_NETLIST))
	@rm -rf $(CHAINS_CASE_DIR)
	@mkdir -p $(CHAINS_CASE_DIR)
	@$(if $(filter-out 0,$(SPARE_GROUPS)),,echo "spare: not run, release $(RELEASE) has no spare cells";)
	@python3 tests/cases/chain_case.py $(CHAINS_NETLIST) $(CHAINS_MODELS) --balance $(CHAINS_BALANCE) \
	    --output-dir $(CHAINS_CASE_DIR) $(addprefix --case ,$(CHAINS_MADE))
	@printf '%s\n' $(foreach case,$(CHAINS_CASES),$(firstword $(subst :, ,$(case)))) | \
	    xargs -P $(CHAINS_CASE_JOBS) -I NAME sh -c 'netlist=$(CHAINS_CASE_DIR)/NAME.v; limit=1000; \
	        if [ NAME = limit ]; then netlist=$(CHAINS_NETLIST); limit=100; fi; \
	        timeout 600 python3 scripts/check_chains.py $$netlist $(CHAINS_MODELS) --balance $(CHAINS_BALANCE) \
	            --max-length $$limit > $(CHAINS_CASE_DIR)/NAME.log 2>&1; echo $$? > $(CHAINS_CASE_DIR)/NAME.status'
	$(call judge_cases,$(CHAINS_CASE_DIR),$(CHAINS_CASES))

# ------------------------------------------------------------
# Hold buffers by class
# ------------------------------------------------------------

# The final DEF with one hold buffer's output left open must fail the
# hold-buffer check on its classes alone.
HOLD_CASE_DIR := $(BUILD_DIR)/tests/hold_classes
HOLD_CASES    := open_output:hold_buffer_classes

.PHONY: test-check-hold-classes
test-check-hold-classes:
	$(call need_built,$(FINAL_DEF))
	@rm -rf $(HOLD_CASE_DIR)
	@mkdir -p $(HOLD_CASE_DIR)
	@python3 tests/cases/hold_case.py $(FINAL_DEF) $(HOLD_CASE_DIR)/open_output.def
	@DEF=$(HOLD_CASE_DIR)/open_output.def timeout 600 openroad -threads $(THREADS) -exit scripts/check_hold_buffers.tcl \
	    > $(HOLD_CASE_DIR)/open_output.log 2>&1; echo $$? > $(HOLD_CASE_DIR)/open_output.status
	@rm -f $(HOLD_CASE_DIR)/open_output.def
	$(call judge_cases,$(HOLD_CASE_DIR),$(HOLD_CASES))
