# ROUTING OF THE SPARE CELL POOL
# The pool's tie nets are routed in a session of the router's follow_edits on the database with
# the pool placed (flow/common/spare_pool.tcl): the spares are placed FIXED already, every other
# cell is locked through the session, and the stage fails if a cell other than a spare has moved,
# gone or changed its master, if a net is left unrouted or faulty, or if a tie wire stands above the
# tie nets' layers. Fillers go back at the end of the stage.
#   SPARE_IN_ODB, SPARE_SDC   the database with the pool, and its constraints
#   SPARE_OUT_ODB             the routed database
#   SPARE_TIE_LAYERS          the routing layers of the tie nets, as set_routing_layers takes them
source $::env(SCRIPTS_DIR)/load.tcl
foreach name {SPARE_IN_ODB SPARE_SDC SPARE_OUT_ODB SPARE_TIE_LAYERS} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "spare_route.tcl: $name is not set"
  }
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SPARE_IN_ODB)
read_sdc $::env(SPARE_SDC)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
source $::env(GRT_ESTIMATE_TCL)
# The tie nets are the only nets that the session routes afresh, and they keep to the layers that
# SPARE_TIE_LAYERS gives (M2-M3), so that a later change cuts a spare off its tie next to its pin.
set_routing_layers -signal $::env(SPARE_TIE_LAYERS)

set block [ord::get_db_block]
proc is_spare { inst } {
  return [string match spare_g* [$inst getName]]
}

# LOCKS
# Every cell but the spares and fillers is locked, and its status and place recorded.
set start [dict create]
set spares {}
foreach inst [$block getInsts] {
  if { [is_spare $inst] } {
    lappend spares $inst
    continue
  }
  if { [[$inst getMaster] isFiller] } {
    continue
  }
  lassign [$inst getLocation] x y
  dict set start [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  if { [$inst getPlacementStatus] ni {FIRM COVER} } {
    $inst setPlacementStatus LOCKED
  }
}
if { [llength $spares] == 0 } {
  error "spare_route.tcl: the database holds no spare"
}
puts "Cells locked: [dict size $start]; spares: [llength $spares]"

# The detailed router's options, as the flow's routing step gives them. Its layers are the flow's
# own, since the neighbours that it routes again keep theirs; only the tie nets' global routes are
# held to SPARE_TIE_LAYERS.
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# SESSION
# Opened before the edits that it follows: each spare is placed again where the pool put it, which
# marks its tie net as changed.
set opened [follow_edits]
puts "Session opened: $opened"
foreach inst $spares {
  lassign [$inst getLocation] x y
  $inst setLocation $x $y
}
set result [follow_edits -detailed -route_args $route_args -extract_args [list -ext_model_file $::env(RCX_RULES)]]
global_route -end_incremental
puts "Routed: $result"

# TIE WIRES ABOVE THEIR LAYERS
# The detailed router may lift a tie wire over a crowded spot for a short run on a higher layer.
# Each such run gets a routing obstruction on its layer, a little larger than the run, the tie
# nets that ran there are routed again in a session of their own, up to eight rounds with the
# obstructions of every round kept, and the obstructions go once every tie wire keeps to its layers. Other nets keep their wires; only wires that stand in a new
# obstruction move.
set tie_top_level [[[ord::get_db_tech] findLayer [lindex [split $::env(SPARE_TIE_LAYERS) -] end]] getRoutingLevel]
proc tie_runs_above { block top_level } {
  set runs {}
  set shape [odb::new_dbShape]
  foreach net [$block getNets] {
    if { ![string match spare_g*_lo [$net getName]] } {
      continue
    }
    set wire [$net getWire]
    if { $wire == "NULL" } {
      continue
    }
    set walker [odb::new_dbWireShapeItr]
    odb::dbWireShapeItr_begin $walker $wire
    while { [odb::dbWireShapeItr_next $walker $shape] } {
      if { [odb::dbShape_isVia $shape] } {
        set layer [[odb::dbShape_getTechVia $shape] getTopLayer]
      } else {
        set layer [odb::dbShape_getTechLayer $shape]
      }
      if { [$layer getRoutingLevel] > $top_level } {
        lappend runs [list $net $layer [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] \
          [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape]]
      }
    }
    odb::delete_dbWireShapeItr $walker
  }
  odb::delete_dbShape $shape
  return $runs
}
set obstructions {}
set margin [ord::microns_to_dbu 0.1]
for { set round 1 } { $round <= 8 } { incr round } {
  set runs [tie_runs_above $block $tie_top_level]
  set nets [lsort -unique [lmap run $runs { [lindex $run 0] getName }]]
  puts "Tie wires above $::env(SPARE_TIE_LAYERS), round $round: [llength $runs] shapes on [llength $nets] nets"
  if { [llength $runs] == 0 } {
    break
  }
  foreach run $runs {
    lassign $run net layer x0 y0 x1 y1
    lappend obstructions [odb::dbObstruction_create $block $layer [expr { $x0 - $margin }] [expr { $y0 - $margin }] \
      [expr { $x1 + $margin }] [expr { $y1 + $margin }]]
  }
  follow_edits
  foreach name $nets {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  set result [follow_edits -detailed -route_args $route_args -extract_args [list -ext_model_file $::env(RCX_RULES)]]
  global_route -end_incremental
  puts "Routed again: $result"
}
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
set runs [tie_runs_above $block $tie_top_level]
if { [llength $runs] > 0 } {
  utl::error FLW 198 "[llength $runs] tie wire shapes stand above $::env(SPARE_TIE_LAYERS)."
}

# CHECKS
set changed {}
dict for {name was} $start {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    lappend changed "$name removed"
    continue
  }
  lassign [$inst getLocation] x y
  set now [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  if { $now != [lrange $was 0 3] } {
    lappend changed "$name [lrange $was 0 3] -> $now"
  }
  $inst setPlacementStatus [lindex $was 4]
}
if { [llength $changed] > 0 } {
  utl::error FLW 191 "Cells changed in the spare stage: [join [lrange $changed 0 19] {; }]"
}
foreach inst $spares {
  if { [$inst getPlacementStatus] != "FIRM" } {
    utl::error FLW 192 "Spare [$inst getName] is [$inst getPlacementStatus], not FIXED."
  }
}
if { ![design_is_routed] } {
  utl::error FLW 193 "The spare stage left nets unrouted."
}
set faults [check_wiring]
if { $faults != 0 } {
  utl::error FLW 194 "The spare stage's wiring has $faults faults."
}
if { [dict get $result violations] != 0 } {
  utl::error FLW 195 "Detailed routing left [dict get $result violations] violations."
}

# TIE WIRES
# Their length; the spare check reads their layers from the final DEF.
set length 0
foreach net [$block getNets] {
  if { ![string match spare_g*_lo [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    utl::error FLW 196 "Tie net [$net getName] has no wire."
  }
  set length [expr { $length + [$wire getLength] }]
}
puts [format "Tie nets: %.1f um of wire" [ord::dbu_to_microns $length]]
# The design keeps the flow's routing layers for later stages.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
report_worst_slack -max
report_worst_slack -min
write_db $::env(SPARE_OUT_ODB)
