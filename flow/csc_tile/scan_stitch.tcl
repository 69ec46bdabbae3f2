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
# SDFH has only QN, so every hop inverts the shifted data. A port buffer stays between each
# scan port and its chain.
proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan_stitch.tcl: the tile has no port $name"
    }
    return [$port getNet]
}

proc is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach chain $chains index {0 1} {
    # scan input, behind its port buffer
    set previous [port_net $block "scan_in\[$index\]"]
    set loads [lmap term [$previous getITerms] { expr {[$term getIoType] eq "INPUT" ? $term : [continue]} }]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set buffer_output [[[lindex $loads 0] getInst] findITerm Y]
        set previous [$buffer_output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
            $buffer_output connect $previous
        }
    }

    # chain
    foreach flop $chain {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
        puts $report "$index [$flop getName]"
    }

    # scan output, in place of the tie cell behind its port buffer
    set net [port_net $block "scan_out\[$index\]"]
    while 1 {
        set drivers [lmap term [$net getITerms] { expr {[$term getIoType] eq "OUTPUT" ? $term : [continue]} }]
        if {[llength $drivers] != 1} {
            error "scan_stitch.tcl: scan_out\[$index\] has [llength $drivers] drivers"
        }
        set driver [[lindex $drivers 0] getInst]
        if {![is_buffer $driver]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {![string match TIE* [[$driver getMaster] getName]]} {
        error "scan_stitch.tcl: scan_out\[$index\] comes from [$driver getName], not a tie cell"
    }
    odb::dbInst_destroy $driver
    foreach term [$net getITerms] {
        $term disconnect
        $term connect $previous
    }
    foreach port [$net getBTerms] {
        $port disconnect
        $port connect $previous
    }
    odb::dbNet_destroy $net
    puts "scan_stitch.tcl: chain $index holds [llength $chain] flops"
}
close $report
