============================================
Layout changes of release 1.3
============================================

Change files of the routed database of release 1.3, the layout with spare
cells, applied by the ECO stage in the order of their names (see the layout
ECO notes, Section 1). With no file here the routed database passes through
unchanged.
