# ============================================================
# skew_schedule.tcl    Deliberate clock offsets of the block
# ============================================================

# One entry per offset, each a dict of
#   clock   the domain
#   sinks   glob of the clock pins that are moved
#   offset  planned arrival against the domain's mean, in ps (negative is early)
#   from    start of the path that the offset serves
#   to      end of that path
#   reason  why the path needs it
#
# No offset is scheduled. The SRAM clock pins hang on the register tree
# near each bank, and the read path from every SRAM to its read register
# meets setup at ss without help, so no bank needs an earlier tap. The
# skew schedule that make views writes gives the figures for each SRAM:
# its clock arrival against its read register's, the read slack at ss and
# the write-data and address hold slack at ff.
set skew_schedule {}
