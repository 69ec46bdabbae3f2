# The top's abstract for the chip, from its final database. Timing views of the top are the
# chip's to write from the final netlist, the SPEF and the SDC, since the top is the last level here.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set views $::env(TOP_VIEWS)
file mkdir $views
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
