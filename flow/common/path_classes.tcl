# Worst setup slack and total negative slack by path class, in func at the slow corner.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLASS_ODB) $::env(CLASS_SDC)

# Ideal clocks before the tree is built, propagated after it
set built [expr {$::env(CLASS_PARASITICS) ne "placement" || $::env(CLASS_ODB) ne "3_place.odb"}]
if {$built} {
    set ::clock_tree_built 1
}
read_sdc $::env(CLASS_FUNC_SDC)
if {$built} {
    set_propagated_clock [all_clocks]
}

# PARASITICS
# As the stage reports take them: placement estimates, global routes, or extraction.
if {[info exists ::env(PRE_FINAL_REPORT_TCL)] && $::env(PRE_FINAL_REPORT_TCL) ne ""} {
    source $::env(PRE_FINAL_REPORT_TCL)
}
switch $::env(CLASS_PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        source $::env(GRT_ESTIMATE_TCL)
        estimate_parasitics -global_routing
    }
    extraction {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
    }
}

# CLASSES
# A path falls into the first class whose startpoint and endpoint patterns both match. Paths
# between the two clocks form a class of their own ahead of the rest.
set classes [dict get {
    csc_tile {
        {"input ports to registers" {beat_* result_credit rst_n} *}
        {"test enables" {scan_en test_mode scan_in*} *}
        {"registers to output ports" * {beat_credit result_* node_done scan_out*}}
        {"interpolation multipliers" * u_front_end.u_interpolate.*}
        {"projection multipliers" * u_front_end.u_project.*}
        {"root slab and front end" * u_front_end.*}
        {"loop halving" * u_subdivide.half_*}
        {"loop slab test" * u_subdivide.test_*}
        {"loop stack and contexts" * u_subdivide.*}
        {"input buffers" * u_input.*}
        {"result register" * u_result.*}
        {"other" * *}
    }
    begonia_csc {
        {"job inputs" {job_valid job_data*} *}
        {"result ready input" res_ready *}
        {"fill inputs" {fill_valid fill_addr* fill_word* fill_data*} *}
        {"AHB-Lite ports" {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn} *}
        {"AHB-Lite ports" * {hreadyout hresp hrdata*}}
        {"test enables" {scan_en test_mode scan_in*} *}
        {"compute reset" rst_n *}
        {"crossbar beats into the tiles" * {u_tile*/beat_*}}
        {"tile outputs into the band" {u_tile*/*} *}
        {"result merge and result ports" * {res_valid res_data* u_result*}}
        {"ready outputs" * {job_ready fill_ready scan_out*}}
        {"bank and queue macros" * {u_bank* u_queue* u_job_queue*}}
        {"dispatch and crossbar selects" * {u_dispatch* u_crossbar*}}
        {"fill staging" * u_fill*}
        {"job port" * u_job_port*}
        {"AHB-Lite, counters and crossings" * u_control*}
        {"other" * *}
    }
} $::env(DESIGN_NAME)]

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# ENDPOINTS
# One path an endpoint, the worst, over every path group.
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
    -sort_by_slack]
set order {}
set worst [dict create]
set negative [dict create]
set count [dict create]
set failing [dict create]
set example [dict create]
foreach path $paths {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set class ""
    if {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]} {
        set class "crossings between clk and hclk"
    } else {
        foreach rule $classes {
            lassign $rule name starts ends
            if {[matches $start $starts] && [matches $end $ends]} {
                set class $name
                break
            }
        }
    }
    if {![dict exists $count $class]} {
        lappend order $class
        dict set worst $class $slack
        dict set negative $class 0.0
        dict set count $class 0
        dict set failing $class 0
        dict set example $class [list $start $end]
    }
    dict incr count $class
    if {$slack < [dict get $worst $class]} {
        dict set worst $class $slack
        dict set example $class [list $start $end]
    }
    if {$slack < 0} {
        dict set negative $class [expr {[dict get $negative $class] + $slack}]
        dict incr failing $class
    }
}

# REPORT
# The table, then the worst path of each class in full.
set ranked {}
foreach class $order {
    lappend ranked [list [dict get $worst $class] $class]
}
set report [open $::env(CLASS_REPORT) w]
set title [format "%-34s %9s %10s %9s %8s  %s" class "worst ps" "TNS ps" endpoints failing "worst path"]
puts $title
puts $report $title
foreach entry [lsort -real -index 0 $ranked] {
    set class [lindex $entry 1]
    lassign [dict get $example $class] start end
    set line [format "%-34s %9.1f %10.1f %9d %8d  %s -> %s" $class [dict get $worst $class] \
        [dict get $negative $class] [dict get $count $class] [dict get $failing $class] $start $end]
    puts $line
    puts $report $line
}
close $report

proc timing_object {name} {
    set port [get_ports -quiet $name]
    if {[llength $port]} {
        return $port
    }
    return [get_pins $name]
}

foreach entry [lsort -real -index 0 $ranked] {
    set class [lindex $entry 1]
    lassign [dict get $example $class] start end
    set report [open $::env(CLASS_REPORT) a]
    puts $report "\nCLASS $class"
    close $report
    report_checks -path_delay max -corner slow -from [timing_object $start] -to [timing_object $end] \
        -fields {fanout capacitance slew} -digits 1 >> $::env(CLASS_REPORT)
}
