# Writes what one SDC constrains on the synthesized design, so that two sources can be compared.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb
read_sdc $::env(CONSTRAINTS_SDC)
write_sdc -no_timestamp -digits 4 $::env(CONSTRAINTS_OUT)
