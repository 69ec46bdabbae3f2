# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# The supply pins are the M6 straps, which the top joins from M7.
define_pdn_grid -name tile -voltage_domains CORE -pins M6

# RAILS
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# STRAPS
lassign $::env(TILE_M5_STRAP) width spacing pitch offset
add_pdn_stripe -grid tile -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $::env(TILE_M6_STRAP) width spacing pitch offset
add_pdn_stripe -grid tile -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset

# VIAS
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
