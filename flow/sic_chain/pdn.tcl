# ----------------------------------------------------------------------------
# pdn.tcl  Power grid of the sic_chain partition
# ----------------------------------------------------------------------------

# Global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
# The M6 straps are the partition's supply pins, where the top's mesh lands.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Memory grid
# ----------------------------------------------------------------------------
# The memories' M4 supply bars run across the macro, parallel to M6, so M5
# straps over each memory pick them up and carry them to the core's M6
# straps. The straps keep 1 um from the pin edge, and the halo keeps the
# core's M5 straps away from it as well.
set halo $::env(MACRO_ROWS_HALO_X)
define_pdn_grid -name memory -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient {R0 MY} -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
