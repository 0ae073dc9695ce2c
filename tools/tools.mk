# ============================================================
# tools.mk    Tool commands for synthesis and equivalence
# ============================================================

# ------------------------------------------------------------
# Tools
# ------------------------------------------------------------

SYNTH_TOOL ?= gatesyn
PNR_TOOL   ?= laypnr
SIM_TOOL   ?= poppy
EQUIV_TOOL ?= eqcheck

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------

empty :=
space := $(empty) $(empty)
comma := ,

DESIGN    ?= swiftlet_dpe
BUILD_DIR ?= build/$(DESIGN)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# "rtl" keeps the default of the top's parameter
CORDIC_ITERATIONS ?= rtl

ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS  := $(foreach vt,LVT SLVT, \
                $(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
              $(ASAP7_NLDM)/fakeram_256x64.lib

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------

SYNTH_DIR     := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).synth.v
SYNTH_SDC     ?= constraints/$(DESIGN).func.sdc
SYNTH_THREADS ?= $(or $(THREADS),6)

$(BUILD_DIR)/stamps/synth.sha256: tools/synth.tcl $(RTL_FILES) $(SYNTH_SDC) FORCE
	$(content_stamp)

$(SYNTH_NETLIST): $(BUILD_DIR)/stamps/synth.sha256
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR) $(CORDIC_ITERATIONS) $(SYNTH_THREADS) \
	    $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/$(DESIGN).synth.log 2>&1 \
	    || { tail -n 20 $(SYNTH_DIR)/$(DESIGN).synth.log; exit 1; }
	tclsh scripts/slvt_share.tcl $@ | tee $(SYNTH_DIR)/$(DESIGN).slvt.rpt

.PHONY: synth
synth: $(SYNTH_NETLIST)

# ------------------------------------------------------------
# Equivalence of a netlist against the RTL
# ------------------------------------------------------------

# The checker refuses paths through a link and inputs in its own folder,
# so it runs in the real folder with its inputs in inputs/ below it.
# scan_out is taken off both designs because scan stitching rewires it.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_STAGES  ?= $(SYNTH_DIR)/stages
EQUIV_DIR     ?= $(BUILD_DIR)/equiv
EQUIV_WALL_S  ?= 3600

.PHONY: equiv
equiv:
	$(call need_built,$(EQUIV_NETLIST) $(EQUIV_STAGES))
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	$(SYNTH_TOOL) ref --top $(DESIGN) $(foreach lib,$(CELL_LIBS),--lib $(lib)) \
	    $(if $(filter-out rtl,$(CORDIC_ITERATIONS)),-G CORDIC_ITERATIONS=$(CORDIC_ITERATIONS)) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/inputs/reference.findings \
	    -o $(EQUIV_DIR)/inputs/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1
	python3 scripts/remove_port.py $(EQUIV_NETLIST) $(DESIGN) scan_out $(EQUIV_DIR)/inputs/netlist.v
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/inputs/stages
	python3 tools/fit_hints.py $(EQUIV_DIR)/inputs/stages/ladder.txt $(EQUIV_DIR)/inputs/netlist.v
	sed -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(CELL_LIBS)))|' -e 's|@TOP@|$(DESIGN)|g' \
	    -e 's|@WALL@|$(EQUIV_WALL_S)|' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd -P $(EQUIV_DIR) && start=$$(date +%s); \
	    $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; \
	    echo "exit $$status after $$(( $$(date +%s) - start )) s" >> equiv.log; \
	    tail -n 5 equiv.log; exit $$status

# ------------------------------------------------------------
# Equivalence of the fusion read-select mutant
# ------------------------------------------------------------

# The reference is the fusion unit as the lanes feed it, the candidate the
# same with read_late inverted in read_now. The checker takes Yosys gate
# cells, not word cells, on the candidate's side. Both runs of this job so
# far ended with exit 2 (fusion_read_equiv.log), so the proof of record is
# proof-fusion-read in the Makefile.
MUTANT_EQUIV_DIR     ?= $(BUILD_DIR)/equiv_fusion_read
MUTANT_EQUIV_WALL_S  ?= 1200
MUTANT_EQUIV_THREADS ?= 2
MUTANT_NETLIST_SCRIPT = read_liberty -lib $(GATE_LIBERTY); \
	read_slang --top dpe_fusion_env $(FUSION_SOURCES) $(MUTANT_EQUIV_DIR)/dpe_fusion.sv; \
	hierarchy -top dpe_fusion_env; proc; flatten; opt_expr -mux_undef -mux_bool; memory; techmap; opt_clean; \
	write_verilog -noattr -noexpr $(MUTANT_EQUIV_DIR)/inputs/mutant.v

.PHONY: equiv-fusion-read
equiv-fusion-read:
	rm -rf $(MUTANT_EQUIV_DIR)
	mkdir -p $(MUTANT_EQUIV_DIR)/inputs
	sed 's/| read_late;$$/| ~read_late;/' rtl/dpe_fusion.sv > $(MUTANT_EQUIV_DIR)/dpe_fusion.sv
	[ $$(diff rtl/dpe_fusion.sv $(MUTANT_EQUIV_DIR)/dpe_fusion.sv | grep -c '^>.*| ~read_late;') -eq 1 ]
	$(SYNTH_TOOL) ref --top dpe_fusion_env --lib $(GATE_LIBERTY) \
	    --findings $(MUTANT_EQUIV_DIR)/inputs/golden.findings -o $(MUTANT_EQUIV_DIR)/inputs/golden.v \
	    $(FUSION_SOURCES) rtl/dpe_fusion.sv > $(MUTANT_EQUIV_DIR)/golden.log 2>&1
	yosys -q -l $(MUTANT_EQUIV_DIR)/mutant.log -p '$(MUTANT_NETLIST_SCRIPT)' > /dev/null
	sed -e 's|@LIB@|$(GATE_LIBERTY)|' -e 's|@THREADS@|$(MUTANT_EQUIV_THREADS)|' \
	    -e 's|@WALL@|$(MUTANT_EQUIV_WALL_S)|' tools/fusion_read_equiv.yaml > $(MUTANT_EQUIV_DIR)/job.yaml
	cd -P $(MUTANT_EQUIV_DIR) && start=$$(date +%s); \
	    $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; \
	    echo "exit $$status after $$(( $$(date +%s) - start )) s" >> equiv.log; \
	    grep -v 'search is at work' equiv.log | tail -n 8; exit $$status
# ------------------------------------------------------------
# Router options beyond OpenROAD's, read by the layout flow
# ------------------------------------------------------------

# The tree's skew is bounded, or the tree builder spends it on timing.
# Hold repair pads only the ends that miss its margin.
export CTS_ARGS  ?= -max_skew 40
export HOLD_ARGS ?= -hold_missed_only
export PNR_HOOKS ?= tools/pnr_hooks.tcl
