# ROUTING OF THE SPARE CELL POOL
# The pool's tie nets are routed in a session of the router's follow_edits on the database with
# the pool placed (flow/common/spare_pool.tcl): the spares are placed FIXED already, every other
# cell is locked through the session, and the stage fails if a cell other than a spare has moved,
# gone or changed its master or if a net is left unrouted or faulty. Fillers go back at the end of the stage.
#   SPARE_IN_ODB, SPARE_SDC   the database with the pool, and its constraints
#   SPARE_OUT_ODB             the routed database
source $::env(SCRIPTS_DIR)/load.tcl
foreach name {SPARE_IN_ODB SPARE_SDC SPARE_OUT_ODB} {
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

# The detailed router's options, as the flow's routing step gives them
set route_args ""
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
report_worst_slack -max
report_worst_slack -min
write_db $::env(SPARE_OUT_ODB)
