# ============================================================
# release-1.2.mk    Release 1.2, the 1.25 GHz grade
# ============================================================

# RELEASE=1.2 selects the 1.25 GHz grade: the function of 1.1 (the same
# patched copy of the sources), built from synthesis to GDS in its own
# folder with the same flow scripts and constraints, which take the grade
# from DPE_GRADE. Its design description is the 1.1 one with the grade's
# clock periods.

BUILD_DIR := $(GRADE_BUILD)
export DPE_GRADE := 1250
ECO_DIR   := eco/grade_1250

# Its pins are those of the 1.0 floorplan, copied shape by shape.
PIN_DEF := build/swiftlet_dpe/floorplan/swiftlet_dpe.def
RTL_FILES := $(addprefix $(SAT_RANGE_SRC)/,$(RELEASE_10_FILES))
DESIGN_JSON := $(GRADE_BUILD)/design.json
SIGNOFF_CONFIG := signoff/swiftlet_dpe_1250.toml
MATCH_RELEASE_10 := 1
