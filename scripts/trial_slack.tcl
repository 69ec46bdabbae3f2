# Setup and hold slack through given pins of a level's final netlist, on the parasitics that
# sign-off extracted, in one mode at one corner. Settings come from the environment: SLACK_ROOT
# (project root, where the SDC is read from), SLACK_LIBERTY (the corner's Liberty files),
# SLACK_NETLIST and SLACK_SPEF (from a sign-off timing folder), SLACK_TOP, SLACK_SDC, SLACK_PINS
# (INSTANCE/PIN, each of which must exist) and SLACK_LABEL. A pin that is missing, or on no timed
# path, fails the run.
set failures 0
foreach name {SLACK_ROOT SLACK_LIBERTY SLACK_NETLIST SLACK_SPEF SLACK_TOP SLACK_SDC SLACK_PINS SLACK_LABEL} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    puts "SLACK FAIL: $name is not set"
    exit 1
  }
}
set label $::env(SLACK_LABEL)

foreach file $::env(SLACK_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(SLACK_NETLIST)
link_design $::env(SLACK_TOP)
read_spef $::env(SLACK_SPEF)
cd $::env(SLACK_ROOT)
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

foreach name $::env(SLACK_PINS) {
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    puts "SLACK $label $name FAIL: no such pin"
    incr failures
    continue
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if { ![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e20 } {
    puts "SLACK $label $name FAIL: on no timed path (setup $setup, hold $hold)"
    incr failures
    continue
  }
  puts [format "SLACK %s %s setup %.1f ps hold %.1f ps" $label $name $setup $hold]
  report_checks -through $pin -path_delay max -format end
  report_checks -through $pin -path_delay min -format end
}
if { $failures } {
  puts "SLACK $label FAIL"
  exit 1
}
puts "SLACK $label PASS"
exit 0
