# ============================================================
# reset.ys    Read-select mutant, agreement during reset
# ============================================================

read_json golden.json
read_json mutant.json

# Reset held low
delete -port golden/w:srst_n mutant/w:srst_n
setundef -undriven -zero
memory
opt_clean

# ------------------------------------------------------------
# Matched signals
# ------------------------------------------------------------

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

# Two cycles cover a compare enabled in the cycle before the reset
# clears the stage valid bits.
equiv_induct -seq 2
equiv_status -assert
