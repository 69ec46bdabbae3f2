# ARGUMENTS
set options [dict create effort medium dont_use {}]
foreach {key value} $argv {
    dict set options [string trimleft $key -] $value
}
foreach key {top files sdc sdc_dir libs threads netlist reports} {
    if {![dict exists $options $key]} {
        error "synth.tcl: -$key is missing"
    }
}
set top [dict get $options top]
set reports [dict get $options reports]
file mkdir $reports

set_thread_count [dict get $options threads]

# LIBRARIES
read_liberty {*}[dict get $options libs]
set_dont_use [dict get $options dont_use]

# REGISTERS
# Registers keep the polarity and the names of the RTL, also where they are constant or equal to
# another one, so that the sign-off RTL check and the equivalence check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
set list_file [open [dict get $options files]]
set sources {}
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend sources $line
    }
}
close $list_file
read_rtl -top $top {*}$sources
link_design $top

# CONSTRAINTS
# The SDC may read its own folder and the sign-off helpers' folder.
read_sdc -read_dir [dict get $options sdc_dir] [dict get $options sdc]

# MARGIN
# Synthesis keeps no margin of its own for what layout loses. A late derate 5% over the flow's
# OCV derate gave the tile 10 ps more slack at placement for no area.
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay 1.10

# BUILD
synthesize -effort [dict get $options effort]

# REPORTS
report_design_area > $reports/synth_area.rpt
report_cell_usage > $reports/synth_cells.rpt
report_estimate -path_count 4 > $reports/synth_estimate.rpt
report_checks -path_count 10 -group_path_count 10 > $reports/synth_paths.rpt
report_wns > $reports/synth_wns.rpt
report_tns > $reports/synth_tns.rpt

write_netlist [dict get $options netlist]
