# ============================================================
# release-1.3.mk    Release 1.3, the layout with spare cells
# ============================================================

# RELEASE=1.3 selects the layout with spare cells: the function of 1.1 (the
# same patched copy), built from synthesis at 1.125 GHz in its own folder
# with the pins of 1.0, spare-cell groups placed at the placement stage and
# a hold repair margin that keeps 10 ps at FF in sign-off (specification,
# Section 15). Its design description is the 1.1 one.

BUILD_DIR := $(SPARE_BUILD)
ECO_DIR   := eco/spare

# Its pins are those of the 1.0 floorplan, copied shape by shape.
PIN_DEF := build/swiftlet_dpe/floorplan/swiftlet_dpe.def
RTL_FILES := $(addprefix $(SAT_RANGE_SRC)/,$(RELEASE_10_FILES))
DESIGN_JSON := $(SAT_RANGE_SRC)/design.json
SIGNOFF_CONFIG := signoff/swiftlet_dpe_spare.toml
MATCH_RELEASE_10 := 1

# The flow's release variables (flow/config.mk). The hold repair margin is
# the 10 ps that sign-off must read at FF plus the largest gap measured
# between the flow's hold slack and sign-off's on the released layouts,
# 3.4 ps in the grade, rounded up: 14 ps in every repair step of the CTS
# and route stages, whose rounds run until that margin is met. Setup keeps
# 55 ps at SS through every repair, hold repair included, for the 50 ps
# that sign-off must read.
export SETUP_MARGIN      := 55
export SETUP_TARGET      := 55
export HOLD_MARGIN       := 14
export HOLD_TARGET       := 14
export HOLD_SETUP_MARGIN := 55
export SPARE_GROUPS      := 64

# The route and final stages extract with OpenRCX, as sign-off does, so
# that the repair rounds and the hand-off SPEF see sign-off's capacitance
# (run R21).
export SPEF_EXTRACTOR    := openroad
