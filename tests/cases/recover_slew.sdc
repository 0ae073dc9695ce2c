# ============================================================
# recover_slew.sdc    Functional constraints with a tight slew limit
# ============================================================

# The routed layout misses this limit on many nets, which the recovery
# stage must report as a miss.
source constraints/swiftlet_dpe.func.sdc
set_max_transition 100 [current_design]
