# GLOBAL ROUTING
# Layers and their adjustments, then the router's own repair settings (tools/).
source $::env(FASTROUTE_TCL)
source $::env(TOP_ROUTER_SETTINGS)
