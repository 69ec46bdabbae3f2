# DATABASE
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
    error "scan_swap.tcl: the tile has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

# SWAP
# Every flop becomes its scan twin of the same size and flavor (DFFHQN to SDFH), with the same
# D, CLK and QN. Until the chains are stitched, SI takes the flop's own QN, so that no scan
# input floats and shift holds each flop's value.
set swapped 0
set other {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master_name -> size flavor]} {
        if {[$master isSequential] && ![string match ICG* $master_name]} {
            lappend other "[$inst getName] $master_name"
        }
        continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {term net} $nets {
        [$scan_flop findITerm $term] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}

# A flop without a scan twin would leave a hole in the chains.
if {[llength $other]} {
    error "scan_swap.tcl: sequential cells without a scan twin: [join $other {, }]"
}
puts "scan_swap.tcl: $swapped flops swapped to scan flops"
