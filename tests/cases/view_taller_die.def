# ============================================================
# view_taller_die.def    Die 5.56 um taller than the block's
# ============================================================

VERSION 5.8 ;
DESIGN swiftlet_dpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 308880 160000 ) ;
END DESIGN
