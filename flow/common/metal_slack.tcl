# Setup and hold slack through given pins of a routed top's database, on the parasitics extracted
# from its wires at each corner, in the flow's mode (both modes' constraints merged, scan_en and
# test_mode free). Release 1.5's metal-only stage reads it on the spared top before the change,
# for the paths that the change touches (hwdata's among them), and on the changed top after it.
#   SLACK_ODB, SLACK_SDC   the database and its constraints
#   SLACK_PINS             a file of INSTANCE/PIN names, one a line
#   SLACK_OUT              the table: pin, worst setup slack at the slow corner, worst hold slack
#                          at the fast corner, in ps
# A pin that is missing or on no timed path fails the run.
source $::env(SCRIPTS_DIR)/load.tcl
foreach name {SLACK_ODB SLACK_SDC SLACK_PINS SLACK_OUT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "SLACK FAIL: $name is not set"
    exit 1
  }
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SLACK_ODB)
read_sdc $::env(SLACK_SDC)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(PRE_FINAL_REPORT_TCL)
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

set corners [sta::corners]
set slow [lindex $corners 0]
set fast [lindex $corners end]
set stream [open $::env(SLACK_PINS)]
set names [regexp -all -inline {\S+} [read $stream]]
close $stream
if { [llength $names] == 0 } {
  puts "SLACK FAIL: $::env(SLACK_PINS) names no pin"
  exit 1
}
set failures 0
set out [open $::env(SLACK_OUT) w]
puts $out [format "# %-28s %12s %12s  (ps; setup at %s, hold at %s)" pin setup hold \
  [$slow name] [$fast name]]
foreach name $names {
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    puts $out "$name FAIL no such pin"
    incr failures
    continue
  }
  set paths [find_timing_paths -through $pin -path_delay max -corner $slow -group_path_count 1]
  set hold_paths [find_timing_paths -through $pin -path_delay min -corner $fast -group_path_count 1]
  if { [llength $paths] == 0 || [llength $hold_paths] == 0 } {
    puts $out "$name FAIL on no timed path"
    incr failures
    continue
  }
  set setup [expr { [sta::time_sta_ui [[lindex $paths 0] slack]] * 1.0 }]
  set hold [expr { [sta::time_sta_ui [[lindex $hold_paths 0] slack]] * 1.0 }]
  puts $out [format "%-30s %12.1f %12.1f" $name $setup $hold]
}
close $out
if { $failures } {
  puts "SLACK FAIL: $failures pins"
  exit 1
}
puts "SLACK PASS: [llength $names] pins"
exit 0
