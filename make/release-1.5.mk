# ============================================================
# release-1.5.mk    Release 1.5, hold-buffer and leakage recovery
# ============================================================

# RELEASE=1.5 selects the function of 1.4 (the same patched copy of the
# sources) laid out anew from synthesis at 1.125 GHz in its own folder,
# with the pins of 1.0 and the spare groups of 1.3, the scan chains made
# again after the clock tree, every repair round of the route stage on
# OpenRCX extraction, and SLVT cells swapped back to LVT where slack allows
# (specification, Section 17).

BUILD_DIR := $(RECOVERY_BUILD)

# The change stage holds no changes and starts from the leakage recovery
# stage, which follows the route stage.
ECO_DIR       := eco/recovery
RECOVER_STAGE := 1

# Its pins are those of the 1.0 floorplan, copied shape by shape.
PIN_DEF := build/swiftlet_dpe/floorplan/swiftlet_dpe.def
RTL_FILES := $(addprefix $(SAT_AMP_SRC)/,$(RELEASE_10_FILES))
DESIGN_JSON := $(SAT_AMP_SRC)/design.json
SIGNOFF_CONFIG := signoff/swiftlet_dpe_recovery.toml
MATCH_RELEASE_10 := 1
PROVE_FINAL := 1

# The four-state reset check reads ID, which is that of 1.4
RESET_PLUSARGS := +block_id=44504532

# The flow's release variables (flow/config.mk), as 1.3 but for the hold
# margin, the reorder, the hook's extraction and the hold cells. The hold
# margin is the 10 ps that sign-off must read at FF plus the largest gap
# between the flow's and sign-off's FF hold slack on the first 1.5 layout,
# 0.105 ps in both modes (make hold-gaps, run record r27), rounded up to
# 10.5 ps. The kit's HB cells add the most delay per area at FF
# (scripts/hold_cells.py), and hold repair picks among them.
export SETUP_MARGIN         := 55
export SETUP_TARGET         := 55
export HOLD_MARGIN          := 10.5
export HOLD_TARGET          := 10.5
export HOLD_SETUP_MARGIN    := 55
export SPARE_GROUPS         := 64
export SPEF_EXTRACTOR       := openroad
export SCAN_REORDER         := 1
export ROUTE_HOOK_EXTRACTOR := flow
export HOLD_CELLS           := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L \
                               HB4xp67_ASAP7_75t_L

# Limits of the project's own checks that the release tightens
export HOLD_LIMIT_PCT := 6.0
export SLVT_LIMIT_PCT := 6.0
SLVT_NETLIST := $(BUILD_DIR)/final/$(DESIGN).v

RELEASE_PICTURE := doc/layout_1_5.png
