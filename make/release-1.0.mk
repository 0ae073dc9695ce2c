# ============================================================
# release-1.0.mk    Release 1.0, the first layout
# ============================================================

# Release 1.0 builds into build/swiftlet_dpe with the defaults of the
# Makefile and flow/config.mk.
