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
# Turned by 90 degrees, the memories' M4 supply bars run upright, parallel to
# M5. The core's M6 straps cross the memories and drop onto the bars through
# stacked vias, while the M5 straps stop at the halo, which keeps the pin
# edge free for the router.
define_pdn_grid -name memory -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient {R90 R270 MXR90 MYR90} -halo {2 2 2 2}
add_pdn_connect -grid memory -layers {M4 M6}
