# CHAIN ORDER
# The flops are cut into four columns of equal count, from west to east. Chain 0 runs through
# the first column and then the second, chain 1 through the third and fourth, so the chains
# differ in length by one flop at most. Inside a column the flops of one clock gate (or of the
# free clock) are taken together, in rows of TILE_SCAN_BAND um in a serpentine. A hop between
# two gates' branches meets the skew between them and needed a hold buffer five times in six,
# against one in seventy inside a branch, so the chains change branch once per gate and column.
# The first column starts at the south edge and the last of each chain ends there, where the
# scan ports are.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band [expr {$::env(TILE_SCAN_BAND) * $dbu}]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set branch [[[$inst findITerm CLK] getNet] getName]
        lappend flops [list [expr {int(($y - [$core yMin]) / $band)}] $x $inst $branch]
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

# The direction along a row turns at every row.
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

# Branches follow their mean row, upward in a column that starts at the south edge and downward
# in one that ends there, and each branch runs against the one before it.
proc column_order {flops from_south} {
    set branches [dict create]
    foreach flop $flops {
        dict lappend branches [lindex $flop 3] $flop
    }
    set ranked {}
    dict for {branch members} $branches {
        set mean [expr {double([tcl::mathop::+ {*}[lmap flop $members { lindex $flop 0 }]]) / [llength $members]}]
        lappend ranked [list $mean $branch]
    }
    set ranked [lsort -real -index 0 [expr {$from_south ? "-increasing" : "-decreasing"}] [lsort -index 1 $ranked]]
    set last [expr {[llength $ranked] - 1}]
    set order {}
    set index 0
    foreach entry $ranked {
        set climb [expr {$from_south ? $index % 2 == 0 : ($last - $index) % 2 == 1}]
        lappend order {*}[serpentine [dict get $branches [lindex $entry 1]] $climb]
        incr index
    }
    return $order
}

set chains [list \
    [concat [column_order [lindex $columns 0] 1] [column_order [lindex $columns 1] 0]] \
    [concat [column_order [lindex $columns 2] 1] [column_order [lindex $columns 3] 0]]]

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
