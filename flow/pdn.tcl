# ============================================================
# pdn.tcl    Rails, straps, top mesh and SRAM connections
# ============================================================

source [file dirname [info script]]/setup.tcl
load_stage scan

# ------------------------------------------------------------
# Supplies
# ------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------
# Core grid
# ------------------------------------------------------------

# The mesh pitch is four strap pitches. M6 and M8 both run east-west, so
# M7 straps at the mesh pitch join them.
set strap_pitch 5.4
set mesh_pitch  [expr {4 * $strap_pitch}]

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $mesh_pitch  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch $mesh_pitch  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch $mesh_pitch  -offset 2.0

# Default via arrays above M6 break the cut spacing of V6 to V8, so
# those connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------

# The SRAM supply pins run east-west on M4 across the macro. Its own M5
# straps, placed from the macro's edge, keep clear of the pin ends that
# the core pitch would cut, and M6 joins them to the core grid. The halo
# is narrower than that of the rows, so the rail beside each SRAM still
# meets a core strap.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo 1.0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 1.2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage pdn
