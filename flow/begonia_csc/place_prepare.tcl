# GLOBAL PLACEMENT
# The router's own repair settings (tools/), kept in the database for every later step.
source $::env(TOP_ROUTER_SETTINGS)
