===========================================
Layout changes of the 1.25 GHz grade
===========================================

Change files of the routed database of release 1.2, applied by the ECO
stage in the order of their names (see the layout ECO notes, Section 1). With no
file here the routed database passes through unchanged.
