# ============================================================
# release-1.4.mk    Release 1.4, the metal-only change on 1.3
# ============================================================

# RELEASE=1.4 selects the metal-only change on the 1.3 layout: the function
# of 1.1 with the two changes of eco/sat_amp (a saturated pixel leaves with
# amplitude 255, ID reads 0x44504532), made on the 1.3 final database with
# its spare cells alone and routed on the signal layers, in its own folder
# (specification, Section 16).

BUILD_DIR := $(SAT_AMP_BUILD)
ECO_DIR   := eco/sat_amp

# The change starts from the final database of 1.3, which takes the place
# of the routed stage, and its stage changes connections and wiring alone.
ECO_START         := $(SPARE_BUILD)/final
ECO_START_RELEASE := 1.3
ECO_SCRIPT        := flow/metal_eco.tcl
RTL_FILES := $(addprefix $(SAT_AMP_SRC)/,$(RELEASE_10_FILES))
DESIGN_JSON := $(SAT_AMP_SRC)/design.json
SIGNOFF_CONFIG := signoff/swiftlet_dpe_sat_amp.toml
MATCH_RELEASE_10 := 1
PROVE_FINAL := 1

# The four-state reset check reads ID, which the change sets
RESET_PLUSARGS := +block_id=44504532

# The endpoints that the change reaches, timed before and after it
CHANGE_ENDPOINTS := u_confidence0.out_amp*/D u_confidence1.out_amp*/D u_csr.s_axil_rdata?0??_SDFFE*/D \
                    u_csr.s_axil_rdata?1??_SDFFE*/D

# The spare groups of 1.3, judged again by the floorplan check, and the
# extraction of 1.3 for the hand-off SPEF.
export SPARE_GROUPS      := 64
export SPEF_EXTRACTOR    := openroad

# The floorplan check and its spare cases read the final layout against
# the 1.3 floorplan, with the spares that the change uses judged against
# their list.
CHECK_START_DEF  := $(SPARE_BUILD)/floorplan/swiftlet_dpe.def
CHECK_PLACED_DEF := $(BUILD_DIR)/final/swiftlet_dpe.def
SPARE_CASE_START := $(CHECK_START_DEF)
SPARE_CASE_DEF   := $(CHECK_PLACED_DEF)
SPARE_USED       := eco/sat_amp/spares.txt

# The nets that the change routed again, traced in the pictures, and the
# pictures of the release in the documents
PICTURE_TOUCHED  := $(BUILD_DIR)/eco/touched.txt
RELEASE_PICTURE  := doc/layout_1_4.png
RELEASE_CLOSEUP  := doc/layout_1_4_change.png
