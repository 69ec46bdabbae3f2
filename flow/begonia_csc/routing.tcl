# ROUTING LAYERS
source [file join [file dirname [info script]] plan.tcl]
global plan
plan_derive

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# M7 carries signals over the tiles only, since the band's M7 straps feed the memories.
# The north pins drop to M6 in the band's top 4 um.
set_global_routing_region_adjustment \
  [list 0 $plan(band_y) $plan(die_w) [expr { $plan(band_y1) - 4.32 }]] \
  -layer M7 -adjustment 1.0
