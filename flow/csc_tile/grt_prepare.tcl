# ESTIMATES
# The global routes are estimated from the extraction rules.
source $::env(GRT_ESTIMATE_TCL)
