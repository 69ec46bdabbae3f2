# DATABASE
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [[$db findMaster $::env(TAP_CELL_NAME)] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc master_area {master dbu} {
    expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# NETLIST AREA
set netlist_area 0.0
set flop_count 0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master $dbu]
    set netlist_area [expr {$netlist_area + $area}]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> size flavor]} {
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
        set scan_area [expr {$scan_area + [master_area $twin $dbu] - $area}]
        incr flop_count
    }
}

# CORE AND DIE
# The final cell area is (netlist + scan swap) x (1 + growth) + taps, and the core holds it at
# TILE_UTILIZATION. The die keeps the aspect TILE_ASPECT (height over width) around the core.
# Taps are counted from a first outline, which they barely change.
set utilization $::env(TILE_UTILIZATION)
set aspect $::env(TILE_ASPECT)
set margin $::env(TILE_CORE_MARGIN)
set growth $::env(TILE_GROWTH)
set tap_area [master_area [$db findMaster $::env(TAP_CELL_NAME)] $dbu]
set logic_area [expr {($netlist_area + $scan_area) * (1.0 + $growth)}]

# Widths snap to 0.432 um (8 sites, 9 M5 tracks), heights to 0.54 um (two rows, so that the
# rails are alike at both ends and the mirrored tiles of the top share one pattern).
set width_step [expr {8 * $site_width}]
set height_step [expr {2 * $row_height}]
set tap_count 0
foreach pass {1 2} {
    set final_area [expr {$logic_area + $tap_count * $tap_area}]
    set core_area [expr {$final_area / $utilization}]

    # (W - 2m)(aspect W - 2m) = core area
    set a $aspect
    set b [expr {-2.0 * $margin * (1.0 + $aspect)}]
    set c [expr {4.0 * $margin * $margin - $core_area}]
    set width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
    set width [expr {ceil($width / $width_step - 1e-9) * $width_step}]
    set height [expr {round($aspect * $width / $height_step) * $height_step}]

    set core_width [expr {$width - 2 * $margin}]
    set rows [expr {round(($height - 2 * $margin) / $row_height)}]
    # Two end caps a row, and the taps of alternate rows stagger by the tap distance.
    set taps_per_row [expr {2 + $core_width / (2.0 * $::env(TILE_TAP_DISTANCE))}]
    set tap_count [expr {int($rows * $taps_per_row)}]
}
set core_area [expr {$core_width * ($height - 2 * $margin)}]
set final_area [expr {$logic_area + $tap_count * $tap_area}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$width - $margin}] [expr {$height - $margin}]]

# RECORD
set lines {}
lappend lines [format "netlist cells          %d" [llength [$block getInsts]]]
lappend lines [format "netlist area           %.1f um2" $netlist_area]
lappend lines [format "flops to swap          %d" $flop_count]
lappend lines [format "scan swap growth       %.1f um2" $scan_area]
lappend lines [format "tree and repair growth %.0f%% = %.1f um2" [expr {100 * $growth}] \
    [expr {$logic_area - $netlist_area - $scan_area}]]
lappend lines [format "taps, estimated        %d = %.1f um2" $tap_count [expr {$tap_count * $tap_area}]]
lappend lines [format "final cell area        %.1f um2" $final_area]
lappend lines [format "core                   %.3f x %.3f um = %.1f um2" $core_width \
    [expr {$height - 2 * $margin}] $core_area]
lappend lines [format "final utilization      %.1f%% (target %.0f%%)" \
    [expr {100 * $final_area / $core_area}] [expr {100 * $utilization}]]
lappend lines [format "die                    %.3f x %.3f um, aspect %.3f" $width $height \
    [expr {$height / $width}]]
file mkdir $::env(REPORTS_DIR)
set record [open $::env(REPORTS_DIR)/2_outline.rpt w]
foreach line $lines {
    puts $line
    puts $record $line
}
close $record
