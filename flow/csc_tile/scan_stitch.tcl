# CHAIN ORDER
# The flops are cut into four columns of equal count, from west to east. Chain 0 climbs the
# first column and comes down the second, chain 1 does the same in the third and fourth, so both
# chains start and end at the south edge where the scan ports are, and they differ in length by
# one flop at most. Inside a column the flops follow rows of TILE_SCAN_BAND um in a serpentine.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band [expr {$::env(TILE_SCAN_BAND) * $dbu}]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list [expr {int(($y - [$core yMin]) / $band)}] $x $inst]
    }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set columns {}
foreach quarter {0 1 2 3} {
    set first [expr {$quarter * $count / 4}]
    set last [expr {($quarter + 1) * $count / 4 - 1}]
    lappend columns [lrange $flops $first $last]
}

# Rows climb in columns 0 and 2 and come down in columns 1 and 3, and the direction along a row
# turns at every row.
proc serpentine {flops climb} {
    set order {}
    set rows [lsort -integer -unique [lmap flop $flops { lindex $flop 0 }]]
    if {!$climb} {
        set rows [lreverse $rows]
    }
    set east 1
    foreach row $rows {
        set in_row [lsearch -all -inline -index 0 -integer $flops $row]
        set in_row [lsort -integer -index 1 [expr {$east ? "-increasing" : "-decreasing"}] $in_row]
        lappend order {*}[lmap flop $in_row { lindex $flop 2 }]
        set east [expr {!$east}]
    }
    return $order
}

set chains [list \
    [concat [serpentine [lindex $columns 0] 1] [serpentine [lindex $columns 1] 0]] \
    [concat [serpentine [lindex $columns 2] 1] [serpentine [lindex $columns 3] 0]]]

# STITCHING
# SDFH has only QN, so every hop inverts the shifted data. Each scan port gets a buffer of its
# own next to its pin, as every other port has, so that no chain hop drives a port directly.
proc port_of {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan_stitch.tcl: the tile has no port $name"
    }
    return $port
}

proc add_port_buffer {block port name input_net output_net} {
    set master [[ord::get_db] findMaster $::env(TILE_SCAN_PORT_BUFFER)]
    if {$master eq "NULL"} {
        error "scan_stitch.tcl: no cell $::env(TILE_SCAN_PORT_BUFFER)"
    }
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net

    # next to the pin, inside the core; legal placement moves it onto a site
    set core [$block getCoreArea]
    set pin [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [$master getHeight]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc drivers_of {net} {
    lmap term [$net getITerms] { expr {[$term getIoType] eq "OUTPUT" ? $term : [continue]} }
}

proc loads_of {net} {
    lmap term [$net getITerms] { expr {[$term getIoType] eq "INPUT" ? $term : [continue]} }
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach chain $chains index {0 1} {
    # scan input and its buffer; the RTL leaves scan_in unread, so the port net has no load yet
    set port [port_of $block "scan_in\[$index\]"]
    set port_net [$port getNet]
    if {[llength [loads_of $port_net]]} {
        error "scan_stitch.tcl: scan_in\[$index\] already has loads"
    }
    set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
    add_port_buffer $block $port "scan_in_buffer_$index" $port_net $previous

    # chain
    foreach flop $chain {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
        puts $report "$index [$flop getName]"
    }

    # scan output: the tie cell that held it low makes way for the port buffer
    set port [port_of $block "scan_out\[$index\]"]
    set port_net [$port getNet]
    set drivers [drivers_of $port_net]
    if {[llength $drivers] != 1 || [llength [loads_of $port_net]]} {
        error "scan_stitch.tcl: scan_out\[$index\] is not driven by one cell alone"
    }
    set driver [[lindex $drivers 0] getInst]
    if {![string match TIE* [[$driver getMaster] getName]]} {
        error "scan_stitch.tcl: scan_out\[$index\] comes from [$driver getName], not a tie cell"
    }
    odb::dbInst_destroy $driver
    add_port_buffer $block $port "scan_out_buffer_$index" $previous $port_net
    puts "scan_stitch.tcl: chain $index holds [llength $chain] flops"
}
close $report

# SUPPLIES OF THE NEW BUFFERS
global_connect
