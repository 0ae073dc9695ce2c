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

# Hold repair margin of every repair step of the CTS and route stages, in
# ps, and the hold slack at which the route stage's rounds of repair stop.
# The SRAM input trunks at CTS keep 5 ps more than the margin. Releases 1.0
# to 1.2 were built with 5 and 0; release 1.3 sets its own in the Makefile.
export HOLD_MARGIN      ?= 5
export HOLD_TARGET      ?= 0

# Spare-cell groups placed at the placement stage (flow/spares.tcl); none
# but in release 1.3.
export SPARE_GROUPS     ?= 0
