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
# Sign-off holds register clock pins to 60 ps of slew at TT. The figures are taken over the
# registers of clock clk, which the tile's port budgets use as reference. The spare pool's unused
# flip-flops, whose clock pins are on a pool tie net, are counted apart, and every register
# outside clk must be one of them.
set views $::env(TILE_VIEWS)
file mkdir $views
set pool_flops 0
set pool_unused [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_g*_DFF* [$inst getName]]} {
        continue
    }
    incr pool_flops
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net != "NULL" && [string match spare_g*_lo [$clock_net getName]]} {
        dict set pool_unused [$inst getName]/CLK 1
    }
}
set clk_pins [all_registers -clock clk -clock_pins]
set clk_names [dict create]
foreach pin $clk_pins {
    dict set clk_names [get_full_name $pin] 1
}
set outside {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $clk_names $name] && ![dict exists $pool_unused $name]} {
        lappend outside $name
    }
}
if {[llength $outside] > 0} {
    error "views.tcl: registers neither on clk nor unused spares: [lrange $outside 0 9]"
}
if {[dict size $pool_unused] != $pool_flops} {
    error "views.tcl: [dict size $pool_unused] of the pool's $pool_flops flip-flops have their clock on a tie net"
}
set latest 0.0
set earliest 1e9
set sum 0.0
set count 0
set slowest 0.0
set slowest_pin ""
foreach pin $clk_pins {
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
if {$count == 0} {
    error "views.tcl: no register of clk"
}
set report [open $views/$::env(DESIGN_NAME)_$corner.rpt w]
puts $report [format "corner %s: clock latency %.1f to %.1f ps, slowest register clock edge %.1f ps at %s" \
    $corner $earliest $latest $slowest $slowest_pin]
# The tile's port budgets count from this mean, midway between early and late at each register.
puts $report [format "corner %s: mean clock latency %.1f ps over %d registers" $corner [expr {$sum / $count}] $count]
puts $report [format "corner %s: spare pool flip-flops %d, unused %d, left out of the figures" $corner $pool_flops \
    [dict size $pool_unused]]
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
