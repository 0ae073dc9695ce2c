# ============================================================
# release-1.1.mk    Release 1.1, the saturated-range change on 1.0
# ============================================================

# RELEASE=1.1 selects the saturated-range ECO: its own build folder, the
# change files in eco/sat_range, the 1.0 final database as the start of
# its layout, and the patched copy of the sources.

BUILD_DIR := $(SAT_RANGE_BUILD)
ECO_DIR   := eco/sat_range
ECO_START := build/swiftlet_dpe/final

# Its floorplan check reads the final layout against the 1.0 floorplan.
CHECK_START_DEF  := build/swiftlet_dpe/floorplan/swiftlet_dpe.def
CHECK_PLACED_DEF := $(BUILD_DIR)/final/swiftlet_dpe.def
RTL_FILES := $(addprefix $(SAT_RANGE_SRC)/,$(RELEASE_10_FILES))
DESIGN_JSON := $(SAT_RANGE_SRC)/design.json
SIGNOFF_CONFIG := signoff/swiftlet_dpe_sat_range.toml
MATCH_RELEASE_10 := 1
