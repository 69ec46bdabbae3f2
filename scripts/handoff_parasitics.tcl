# LIBERTY AND DATABASE
# One corner a session, so that the netlist is linked to that corner's Liberty alone.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  error "handoff_parasitics.tcl: one corner a session, not $corner"
}
read_db $::env(RESULTS_DIR)/6_final.odb

# EXTRACTION
# The platform has one set of rules, so the corners' files differ only slightly. Couplings are kept
# by pairs of nets.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -pairs

set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
write_spef $handoff/$::env(DESIGN_NAME)_$corner.spef
