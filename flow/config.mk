# ============================================================
# config.mk    Layout flow settings for swiftlet_dpe
# ============================================================

# The flow scripts read these from the environment.

# ------------------------------------------------------------
# Every stage
# ------------------------------------------------------------

export THREADS          ?= 6

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------

export PLACE_DENSITY    ?= 0.60

# ------------------------------------------------------------
# Release variables
# ------------------------------------------------------------

# Repair margins of the CTS and route stages, in ps, and the slacks at
# which the route stage's rounds of repair stop. The CTS stage's setup
# repair and the SRAM input trunks keep 5 ps more than the margins. A hold
# repair keeps HOLD_SETUP_MARGIN of setup slack where it is set, else only
# what is met. Releases 1.0 to 1.2 were built with these defaults; release
# 1.3 and 1.5 set their own in make/.
export SETUP_MARGIN      ?= 5
export SETUP_TARGET      ?= 0
export HOLD_MARGIN       ?= 5
export HOLD_TARGET       ?= 0
export HOLD_SETUP_MARGIN ?=

# Spare-cell groups placed at the placement stage (flow/spares.tcl); none
# but in release 1.3.
export SPARE_GROUPS      ?= 0

# Extraction of the route and final stages: the router's own, or OpenRCX
# run by openroad on a DEF of the layout (flow/extract.tcl).
export SPEF_EXTRACTOR    ?= router

# Release 1.5 only: chains made again after the clock tree, the route
# stage's repair hook priced on SPEF_EXTRACTOR's extraction (flow) instead
# of the router's own (router), and the cells of every hold repair.
export SCAN_REORDER         ?= 0
export ROUTE_HOOK_EXTRACTOR ?= router
export HOLD_CELLS           ?=
