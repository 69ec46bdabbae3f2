# PORT ORDER
# West to east along the south edge, in the order of the data flow.
set port_groups {
    {beat_valid beat_index[*] beat_data[*]}
    {beat_credit result_credit}
    {result_valid result_data[*]}
    {node_done}
    {clk rst_n}
    {scan_en test_mode scan_in[*] scan_out[*]}
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set layer [$tech findLayer $::env(TILE_PIN_LAYER)]
set die [$block getDieArea]
set core [$block getCoreArea]

# PORTS IN ORDER
set ordered {}
foreach group $port_groups {
    foreach pattern $group {
        set names [lmap port [get_ports $pattern] { get_name $port }]
        if {![llength $names]} {
            error "pins.tcl: no port matches $pattern"
        }
        lappend ordered {*}[lsort -dictionary $names]
    }
}
set port_count [llength [$block getBTerms]]
if {[llength $ordered] != $port_count || [llength [lsort -unique $ordered]] != $port_count} {
    error "pins.tcl: the groups name [llength $ordered] ports, the tile has $port_count"
}

# FREE TRACKS
# The M5 straps run the height of the core at the pitch of the power grid. A pin under a strap
# could only leave its track sideways, so those tracks stay free.
lassign $::env(TILE_M5_STRAP) strap_width strap_spacing strap_pitch strap_offset
set pin_width [expr {double([$layer getWidth]) / $dbu}]
set keep [expr {$pin_width / 2 + double([$layer getSpacing]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set west [expr {double([$die xMin]) / $dbu + $::env(TILE_PIN_CORNER_GAP)}]
set east [expr {double([$die xMax]) / $dbu - $::env(TILE_PIN_CORNER_GAP)}]
set grid [$block findTrackGrid $layer]

set free {}
foreach track [$grid getGridX] {
    set x [expr {double($track) / $dbu}]
    if {$x < $west || $x > $east} {
        continue
    }
    set phase [expr {fmod($x - $core_left - $strap_offset, $strap_pitch)}]
    if {$phase < 0} {
        set phase [expr {$phase + $strap_pitch}]
    }
    set strap_pair [expr {2 * $strap_width + $strap_spacing}]
    if {$phase > $strap_pitch - $keep || $phase < $strap_pair + $keep} {
        continue
    }
    lappend free $x
}
if {[llength $free] < $port_count} {
    error "pins.tcl: [llength $free] free tracks on the south edge for $port_count ports"
}

# PLACEMENT
# Ports spread evenly over the free tracks, so that each group takes its share of the edge.
set step [expr {double([llength $free] - 1) / ($port_count - 1)}]
set south [expr {double([$die yMin]) / $dbu}]
set index 0
foreach name $ordered {
    set x [lindex $free [expr {int(round($index * $step))}]]
    place_pin -pin_name $name -layer $::env(TILE_PIN_LAYER) -location [list $x $south] \
        -force_to_die_boundary
    incr index
}
puts "pins.tcl: $port_count ports on $::env(TILE_PIN_LAYER) from x = [lindex $free 0] to [lindex $free end] um"
