# ============================================================
# induction.ys    Read-select mutant, induction step
# ============================================================

read_json golden.json
read_json mutant.json
memory
opt_clean

# ------------------------------------------------------------
# Matched signals
# ------------------------------------------------------------

# The read path is left out because its registers differ between
# reads. Every other signal of the same name, outputs included, is
# compared in every cycle.
equiv_make -blacklist read_path_signals.txt golden mutant equiv
hierarchy -top equiv

# ------------------------------------------------------------
# Induction
# ------------------------------------------------------------

# Signals that follow in one cycle from matched ones, the SRAM words among
# them, are proved first and merged, which leaves one copy of the SRAM.
equiv_simple -seq 1
equiv_remove
opt_clean

# Eight cycles reach from a blend compare back to the issue of the pair
# one slot before it, whose row-7 write would meet the mutant's read.
equiv_induct -seq 8
equiv_status -assert
