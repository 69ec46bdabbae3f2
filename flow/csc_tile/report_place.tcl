source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set reports $::env(TILE_PLACE_REPORTS)
file mkdir $reports
set summary [open $reports/place_summary.rpt w]

proc record {channel text} {
    puts $text
    puts $channel $text
}

# CELLS AND AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set die [$block getDieArea]
set counts [dict create cells 0 taps 0 flops 0 scan_flops 0 clock_gates 0 L 0 R 0 SL 0]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        continue
    }
    dict incr counts cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
        dict incr counts $flavor
    }
    if {[string match SDFH* $name]} {
        dict incr counts scan_flops
    } elseif {[string match ICG* $name]} {
        dict incr counts clock_gates
    } elseif {[$master isSequential]} {
        dict incr counts flops
    }
}
record $summary [format "die %.3f x %.3f um, core %.1f um2" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $core_area]
record $summary [format "cells %d (scan flops %d, other flops %d, clock gates %d), taps %d" \
    [dict get $counts cells] [dict get $counts scan_flops] [dict get $counts flops] \
    [dict get $counts clock_gates] [dict get $counts taps]]
set cell_count [dict get $counts cells]
record $summary [format "flavors LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
    [expr {100.0 * [dict get $counts L] / $cell_count}] [expr {100.0 * [dict get $counts R] / $cell_count}] \
    [expr {100.0 * [dict get $counts SL] / $cell_count}]]
record $summary [format "cell area with taps %.1f um2, utilization %.1f%%" $cell_area \
    [expr {100 * $cell_area / $core_area}]]

# TIMING WITH SCAN FREE
# The flow's own constraints, with scan_en and test_mode free.
proc report_mode {mode channel reports} {
    # An unconstrained endpoint, a missing port delay or a loop stops the flow.
    check_setup -verbose > $reports/place_${mode}_check_setup.rpt
    set check_file [open $reports/place_${mode}_check_setup.rpt]
    set findings [string trim [read $check_file]]
    close $check_file
    if {$findings ne ""} {
        error "report_place.tcl: the constraint check in mode $mode found:\n$findings"
    }
    foreach corner {slow fast} {
        set setup_slack [worst_slack -max -corner $corner]
        set setup_tns [total_negative_slack -max -corner $corner]
        set hold_slack [worst_slack -min -corner $corner]
        set hold_tns [total_negative_slack -min -corner $corner]
        record $channel [format "%-5s %-4s setup slack %7.1f ps TNS %9.1f ps, hold slack %7.1f ps TNS %9.1f ps" \
            $mode $corner $setup_slack $setup_tns $hold_slack $hold_tns]
        report_checks -corner $corner -path_delay max -group_path_count 20 -fields {fanout capacitance} \
            -digits 1 > $reports/place_${mode}_${corner}_setup.rpt
        report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 \
            > $reports/place_${mode}_${corner}_hold.rpt
        report_checks -corner $corner -path_delay max -group_path_count 200 -format end -digits 1 \
            > $reports/place_${mode}_${corner}_endpoints.rpt
    }
}
report_mode flow $summary $reports

# TIMING IN MODE FUNC
# The functional mode's file adds case analysis on scan_en and test_mode to the same budgets.
read_sdc $::env(TILE_FUNC_SDC)
report_mode func $summary $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_func_electrical.rpt

close $summary

# LAYOUT FOR OTHER TOOLS
write_def $::env(TILE_PLACE_DEF)
