# DATABASE
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master dbu} {
    expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# NETLIST AREA
# As the outline script counts it, for the record: the scan swap and the growth of the tree and
# repairs come on top of the synthesized cells.
set netlist_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master $dbu]
    set netlist_area [expr {$netlist_area + $area}]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> size flavor]} {
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
        set scan_area [expr {$scan_area + [master_area $twin $dbu] - $area}]
    }
}
set logic_area [expr {($netlist_area + $scan_area) * (1.0 + $::env(TILE_GROWTH))}]

# CORE AND DIE
# A grade keeps the released outline, so that its tile drops into the same top floorplan.
set width $::env(TILE_DIE_WIDTH)
set height $::env(TILE_DIE_HEIGHT)
set margin $::env(TILE_CORE_MARGIN)
set core_width [expr {$width - 2 * $margin}]
set core_height [expr {$height - 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$width - $margin}] [expr {$height - $margin}]]

# RECORD
set lines {}
lappend lines [format "netlist cells          %d" [llength [$block getInsts]]]
lappend lines [format "netlist area           %.1f um2" $netlist_area]
lappend lines [format "scan swap growth       %.1f um2" $scan_area]
lappend lines [format "cell area, estimated   %.1f um2 without taps" $logic_area]
lappend lines [format "core                   %.3f x %.3f um = %.1f um2, held" $core_width $core_height \
    [expr {$core_width * $core_height}]]
lappend lines [format "utilization, estimated %.1f%% without taps" \
    [expr {100 * $logic_area / ($core_width * $core_height)}]]
lappend lines [format "die                    %.3f x %.3f um, held" $width $height]
file mkdir $::env(REPORTS_DIR)
set record [open $::env(REPORTS_DIR)/2_outline.rpt w]
foreach line $lines {
    puts $line
    puts $record $line
}
close $record
