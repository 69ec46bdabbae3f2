# One corner a session: with several loaded, a fast view would get the slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    error "views.tcl: one corner a session, not $corner"
}
read_db $::env(RESULTS_DIR)/6_final.odb

# CONSTRAINTS
# The views' SDC has no port drivers and leaves scan_en and test_mode free. The port delays count
# from the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(TILE_VIEWS_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# CLOCK TREE AT THIS CORNER
# Sign-off holds register clock pins to 60 ps of slew at TT.
set views $::env(TILE_VIEWS)
file mkdir $views
set latest 0.0
set earliest 1e9
set sum 0.0
set count 0
set slowest 0.0
set slowest_pin ""
foreach pin [all_registers -clock_pins] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    incr count
    set slew [get_property $pin slew_max]
    if {$slew > $slowest} {
        set slowest $slew
        set slowest_pin [get_full_name $pin]
    }
}
set report [open $views/$::env(DESIGN_NAME)_$corner.rpt w]
puts $report [format "corner %s: clock latency %.1f to %.1f ps, slowest register clock edge %.1f ps at %s" \
    $corner $earliest $latest $slowest $slowest_pin]
# The tile's port budgets count from this mean, midway between early and late at each register.
puts $report [format "corner %s: mean clock latency %.1f ps over %d registers" $corner [expr {$sum / $count}] $count]
puts $report [format "setup slack %.1f ps, hold slack %.1f ps" [worst_slack -max] [worst_slack -min]]
close $report

# TIMING VIEW
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib

# ABSTRACT AND PARASITICS
# The kit has one set of extraction rules, so one SPEF serves every corner.
if {$::env(TILE_VIEWS_LEF)} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
    write_spef $views/$::env(DESIGN_NAME).spef
}
