# ESTIMATES OF THE GLOBAL ROUTES FROM THE EXTRACTION RULES
# The router foretells extraction from the rules that it is given (its own command
# set_extraction_rules_file; -flow keeps them when the platform's scripts set layer values
# again). With the platform's per-layer values alone, the global routes' estimate put the top's
# register clocks 22 to 28 ps after the flow's extraction at FF, and hold repair after global
# routing worked from those arrivals. Sourced by both levels ahead of global routing, and by the
# reports that time a stage on its global routes.
set_extraction_rules_file -flow $::env(RCX_RULES)
