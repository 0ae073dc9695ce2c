============================================
Layout change of release 1.5
============================================

Release 1.5 holds no change files. Its layout change is the leakage
recovery of flow/recover.tcl, which swaps SLVT cells on the routed
database to their LVT twins where every path through them keeps its
margins (specification, Section 17).
