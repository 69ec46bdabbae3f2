# GLOBAL ROUTING
# Layers and their adjustments, and estimates from the extraction rules.
source $::env(FASTROUTE_TCL)
source $::env(GRT_ESTIMATE_TCL)
