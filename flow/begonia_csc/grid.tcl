# POWER GRID
# Rails on M1 and M2 in the band, thin straps on M5 and M6 for the cells and memories, and a
# mesh on M7 to M9 over the whole die that feeds the tiles' M6 pins and takes the bumps on M9.
source [file join [file dirname [info script]] plan.tcl]
global plan
plan_derive
plan_grid

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  add_pdn_stripe -grid core -layer $layer -width $plan(${layer}_width) \
    -pitch $plan(${layer}_pitch) -offset $plan(${layer}_offset) \
    -spacing [expr { 0.5 * $plan(${layer}_pitch) - $plan(${layer}_width) }] \
    -starts_with POWER -extend_to_boundary
}

# The deck's V6 and V8 spacing needs wider cut pitches than pdngen's default arrays.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MEMORIES
# Their supply rails are on M4 and meet the M5 straps that cross them.
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeregfile_64x64} \
  -voltage_domains CORE -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078

# TILES
# Their supply pins are on M6 and meet the M7 straps that cross them.
define_pdn_grid -name tiles -macro -cells csc_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
