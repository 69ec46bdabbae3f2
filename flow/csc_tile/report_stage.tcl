source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TILE_STAGE)
load_design $::env(TILE_STAGE_ODB) $::env(TILE_STAGE_SDC)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# PARASITICS
# Placement estimates after the tree, global routes after global routing, and extraction of the
# routed wires at the end.
switch $::env(TILE_STAGE_PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        # The stage's estimates, from the extraction rules where it takes them
        source $::env(GRT_ESTIMATE_TCL)
        estimate_parasitics -global_routing
    }
    extraction {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
    }
}

set reports $::env(TILE_REPORTS)
file mkdir $reports
set summary [open $reports/${stage}_summary.rpt w]

proc record {channel text} {
    puts $text
    puts $channel $text
}

# CELLS AND AREA
# Area counts every cell but fillers, and taps apart.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set counts [dict create cells 0 taps 0 fillers 0 clock_buffers 0 hold_buffers 0 delay_cells 0 other_delay_cells 0 L 0 R 0 SL 0]
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[string match FILL* $name] || [string match DECAP* $name]} {
        dict incr counts fillers
        continue
    }
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
        dict incr counts $flavor
    }
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
        dict incr counts clock_buffers
    } elseif {[string match hold* [$inst getName]]} {
        dict incr counts hold_buffers
        if {[string match HB* $name]} {
            dict incr counts delay_cells
        }
    } elseif {[string match HB* $name]} {
        dict incr counts other_delay_cells
    }
}
set cell_count [dict get $counts cells]
record $summary [format "cells %d (clock tree %d, hold buffers %d), taps %d, fillers %d" $cell_count \
    [dict get $counts clock_buffers] [dict get $counts hold_buffers] [dict get $counts taps] \
    [dict get $counts fillers]]
# Only the hold repair may use the hold-delay cells: it inserts them as hold buffers, and may
# resize a port's own buffer into one.
record $summary [format "hold-delay cells %d as hold buffers, %d as resized buffers" \
    [dict get $counts delay_cells] [dict get $counts other_delay_cells]]
record $summary [format "flavors LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
    [expr {100.0 * [dict get $counts L] / $cell_count}] [expr {100.0 * [dict get $counts R] / $cell_count}] \
    [expr {100.0 * [dict get $counts SL] / $cell_count}]]
record $summary [format "cell area %.1f um2, with taps %.1f um2, utilization %.1f%%" $cell_area \
    [expr {$cell_area + $tap_area}] [expr {100 * ($cell_area + $tap_area) / $core_area}]]

# CLOCK TREE
# Latency and slew at the register clock pins, over both corners.
set latest 0.0
set earliest 1e9
set slowest 0.0
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $early)}]
    set slowest [expr {max($slowest, [get_property $pin slew_max])}]
}
record $summary [format "clock latency %.1f to %.1f ps, slowest register clock edge %.1f ps" \
    $earliest $latest $slowest]
report_clock_skew > $reports/${stage}_clock_skew.rpt
report_clock_skew -hold >> $reports/${stage}_clock_skew.rpt

# TIMING BY MODE
# The flow's constraints (scan free), then each sign-off mode's file.
proc report_mode {mode channel reports stage} {
    foreach corner {slow fast} {
        set setup_slack [worst_slack -max -corner $corner]
        set setup_tns [total_negative_slack -max -corner $corner]
        set hold_slack [worst_slack -min -corner $corner]
        set hold_tns [total_negative_slack -min -corner $corner]
        record $channel [format "%-5s %-4s setup slack %7.1f ps TNS %9.1f ps, hold slack %7.1f ps TNS %9.1f ps" \
            $mode $corner $setup_slack $setup_tns $hold_slack $hold_tns]
        report_checks -corner $corner -path_delay max -group_path_count 10 -fields {fanout capacitance slew} \
            -digits 1 > $reports/${stage}_${mode}_${corner}_setup.rpt
        report_checks -corner $corner -path_delay min -group_path_count 10 -fields {slew} -digits 1 \
            > $reports/${stage}_${mode}_${corner}_hold.rpt
    }
}
report_mode flow $summary $reports $stage
foreach mode {func shift} {
    read_sdc $::env(TILE_[string toupper $mode]_SDC)
    set_propagated_clock [all_clocks]
    report_mode $mode $summary $reports $stage
}

# LIMITS
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
set electrical [open $reports/${stage}_electrical.rpt]
set violations [llength [regexp -all -inline -line {^\S+.*\(VIOLATED\)$} [read $electrical]]]
close $electrical
record $summary "slew, capacitance and fanout violations $violations"

close $summary
