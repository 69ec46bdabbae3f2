# DATABASE
read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# LAYOUT NETLIST
write_verilog $::env(EQUIV_NETLIST)

# CANDIDATE
# Taps and other cells without function have no Liberty view, and the scan outputs
# carry only the shift mode, which is not compared, so the candidate goes without them.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}} {
        lappend physical [$master getName]
    }
}
set physical [lsort -unique $physical]

set removed {}
foreach bterm [$block getBTerms] {
    set port [regsub {\[[0-9]+\]$} [$bterm getName] {}]
    if {$port in $::env(EQUIV_SCAN_OUTPUTS)} {
        lappend removed [$bterm getName]
        odb::dbBTerm_destroy $bterm
    }
}
if {![llength $removed]} {
    error "write_netlist.tcl: no port matches $::env(EQUIV_SCAN_OUTPUTS)"
}
write_verilog -remove_cells $physical $::env(EQUIV_CANDIDATE)
puts "write_netlist.tcl: candidate without [llength $removed] ports ([join $removed { }]) and cells [join $physical { }]"

# BAD INPUT
# One AND2 becomes an OR2 of the same size and flavor, to see the check fail.
if {[info exists ::env(EQUIV_BAD)]} {
    set names {}
    foreach inst [$block getInsts] {
        if {[regexp {^AND2x2_ASAP7_75t_} [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
        }
    }
    if {![llength $names]} {
        error "write_netlist.tcl: no AND2 gate to change"
    }
    set inst [$block findInst [lindex [lsort $names] 0]]
    set from [[$inst getMaster] getName]
    set to [string map {AND2 OR2} $from]
    $inst swapMaster [[ord::get_db] findMaster $to]
    write_verilog -remove_cells $physical $::env(EQUIV_BAD)
    puts "write_netlist.tcl: bad copy with [$inst getName] changed from $from to $to"
}
