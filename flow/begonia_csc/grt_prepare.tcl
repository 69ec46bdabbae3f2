# GLOBAL ROUTING
# Layers and their adjustments.
source $::env(FASTROUTE_TCL)
