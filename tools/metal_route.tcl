# ROUTING OF A METAL-ONLY CHANGE
# The change (METAL_CHANGE_TCL, flow/common/metal_change.tcl) edits the final database inside a
# session of laypnr's follow_edits, the wires of every net that it lists are taken out, and
# follow_edits -detailed routes them again globally and in detail and extracts. Every cell,
# fillers, taps and spares included, is locked through the stage. The stage fails if a cell was
# added, removed, moved, turned or given another master, if a net is unrouted, if check_wiring
# finds a fault, if routing leaves a violation or if a cut tie net leaves its layers. No filler
# step follows: the result is the flow variant's 6_1_fill.odb.
#   METAL_IN_ODB, METAL_SDC   the final database of the start, and its constraints
#   METAL_CHANGE_TCL          the change, OpenROAD commands only
#   METAL_OUT_ODB             the routed database
#   METAL_DRC_REPORT          the router's report of the violations it leaves
#   METAL_TIE_LAYERS          the routing layers of the pool's tie nets (M2-M3)
source $::env(SCRIPTS_DIR)/load.tcl
foreach name {METAL_IN_ODB METAL_SDC METAL_CHANGE_TCL METAL_OUT_ODB METAL_DRC_REPORT METAL_TIE_LAYERS} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "metal_route.tcl: $name is not set"
  }
}
if { [file normalize $::env(METAL_OUT_ODB)] == [file normalize $::env(METAL_IN_ODB)] } {
  error "metal_route.tcl: METAL_OUT_ODB would overwrite its input"
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(METAL_IN_ODB)
read_sdc $::env(METAL_SDC)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
source $::env(GRT_ESTIMATE_TCL)
set block [ord::get_db_block]

# CELLS
# Every cell is recorded and locked; fill and decap cells count as cells here, since a metal-only
# change keeps them too.
proc cell_record { block } {
  set cells [dict create]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return $cells
}

proc cell_changes { block start } {
  set changes {}
  set now [cell_record $block]
  dict for {name was} $start {
    if { ![dict exists $now $name] } {
      lappend changes "$name removed"
    } elseif { [dict get $now $name] != $was } {
      lappend changes "$name $was -> [dict get $now $name]"
    }
  }
  dict for {name is} $now {
    if { ![dict exists $start $name] } {
      lappend changes "$name added ($is)"
    }
  }
  return $changes
}

set start [cell_record $block]
set status [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  if { [$inst getPlacementStatus] ni {FIRM COVER} } {
    $inst setPlacementStatus LOCKED
  }
}
puts "Cells locked: [dict size $start]"

# The detailed router's options, as the flow's routing step gives them
set route_args ""
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -output_drc $::env(METAL_DRC_REPORT)

# CHANGE
# The session opens before the edits, so that it follows them.
set opened [follow_edits]
puts "Session opened: $opened"
source $::env(METAL_CHANGE_TCL)
if { ![info exists ::metal_changed_nets] || [llength $::metal_changed_nets] == 0 } {
  utl::error FLW 201 "The change lists no changed net."
}
set changes [cell_changes $block $start]
if { [llength $changes] > 0 } {
  utl::error FLW 202 "Cells changed by the edit: [join [lrange $changes 0 19] {; }]"
}
# With METAL_KEEP_WIRES=1 the changed nets keep their wires: the router trims the wire that led to a
# pin that left the net, and adds the branches to the pins that joined it. Otherwise every changed
# net is taken out and routed whole, as release 1.4's trial did.
set keep_wires [expr { [info exists ::env(METAL_KEEP_WIRES)] && $::env(METAL_KEEP_WIRES) == 1 }]
set unwired 0
foreach name [expr { $keep_wires ? {} : $::metal_changed_nets }] {
  set wire [[$block findNet $name] getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "Changed nets: [llength $::metal_changed_nets], of which $unwired had their wires taken out"

# A tie net that the change cut keeps to the pool's tie layers, so that the next change can cut
# it next to a pin too.
set ties [lsearch -all -inline -glob $::metal_changed_nets spare_g*_lo]
if { [llength $ties] > 0 } {
  set_net_routing -layers $::env(METAL_TIE_LAYERS) [get_nets $ties]
}

# Nets that the change makes keep to METAL_NEW_LAYERS where it is set (M2-M4), so that the change
# renews as few masks as it can.
if { [info exists ::env(METAL_NEW_LAYERS)] && $::env(METAL_NEW_LAYERS) != ""
     && [info exists ::metal_new_nets] && [llength $::metal_new_nets] > 0 } {
  set_net_routing -layers $::env(METAL_NEW_LAYERS) [get_nets $::metal_new_nets]
  puts "New nets on $::env(METAL_NEW_LAYERS): [llength $::metal_new_nets]"
}
# A net that gained pins keeps to METAL_GAINED_LAYERS too, where its wire lies within them: a
# range that its wire leaves would have the router take that wire out. One with wire above the
# range keeps it, and its new branches take the layers that the router finds.
proc wire_top_level { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return 0
  }
  set top 0
  set walker [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  odb::dbWireShapeItr_begin $walker $wire
  while { [odb::dbWireShapeItr_next $walker $shape] } {
    if { [odb::dbShape_isVia $shape] } {
      set layer [[odb::dbShape_getTechVia $shape] getTopLayer]
    } else {
      set layer [odb::dbShape_getTechLayer $shape]
    }
    set top [expr { max($top, [$layer getRoutingLevel]) }]
  }
  odb::delete_dbShape $shape
  odb::delete_dbWireShapeItr $walker
  return $top
}
if { [info exists ::env(METAL_GAINED_LAYERS)] && $::env(METAL_GAINED_LAYERS) != ""
     && [info exists ::metal_gained_nets] && [llength $::metal_gained_nets] > 0 } {
  set range_top [[[ord::get_db_tech] findLayer [lindex [split $::env(METAL_GAINED_LAYERS) -] end]] getRoutingLevel]
  set held {}
  set free {}
  foreach name $::metal_gained_nets {
    if { [wire_top_level [$block findNet $name]] <= $range_top } {
      lappend held $name
    } else {
      lappend free $name
    }
  }
  if { [llength $held] > 0 } {
    set_net_routing -layers $::env(METAL_GAINED_LAYERS) [get_nets $held]
  }
  puts "Nets that gained pins on $::env(METAL_GAINED_LAYERS): [llength $held]; with wire above it, left free: [lsort $free]"
}

# ROUTES
set result [follow_edits -detailed -route_args $route_args -extract_args [list -ext_model_file $::env(RCX_RULES)]]
global_route -end_incremental
puts "Routed: $result"
set violations [dict get $result violations]

# CHECKS
set changes [cell_changes $block $start]
if { [llength $changes] > 0 } {
  utl::error FLW 203 "Cells changed in routing: [join [lrange $changes 0 19] {; }]"
}
dict for {name was} $status {
  [$block findInst $name] setPlacementStatus $was
}
if { ![design_is_routed -verbose] } {
  utl::error FLW 204 "The change left nets unrouted."
}
set faults [check_wiring]
if { $faults != 0 } {
  utl::error FLW 205 "The change's wiring has $faults faults."
}
if { $violations != 0 } {
  utl::error FLW 206 "Detailed routing left $violations violations."
}
set tie_top [[[ord::get_db_tech] findLayer [lindex [split $::env(METAL_TIE_LAYERS) -] end]] getRoutingLevel]
set above {}
set shape [odb::new_dbShape]
foreach name $ties {
  set walker [odb::new_dbWireShapeItr]
  odb::dbWireShapeItr_begin $walker [[$block findNet $name] getWire]
  while { [odb::dbWireShapeItr_next $walker $shape] } {
    if { [odb::dbShape_isVia $shape] } {
      set layer [[odb::dbShape_getTechVia $shape] getTopLayer]
    } else {
      set layer [odb::dbShape_getTechLayer $shape]
    }
    if { [$layer getRoutingLevel] > $tie_top } {
      lappend above "$name [$layer getName]"
    }
  }
  odb::delete_dbWireShapeItr $walker
}
odb::delete_dbShape $shape
if { [llength $above] > 0 } {
  utl::error FLW 207 "Tie wires above $::env(METAL_TIE_LAYERS): [join [lsort -unique $above] {; }]"
}
write_db $::env(METAL_OUT_ODB)
