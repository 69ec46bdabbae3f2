# PORT INPUTS
# Input budgets count from the mean clock arrival at the registers. The top's sign-off takes the
# mean over the top's own registers, and flat timing over the tiles' registers too, which put the
# reference 12.5 ps earlier at FF and about 30 ps earlier at SS on the layout of run F (run record
# Top 07), so that job data missed hold by 10.1 ps at FF and 17.3 ps at SS there. For this stage
# alone, the job, fill and result-ready inputs get a second minimum input delay TOP_PORT_HOLD_EXTRA
# ps before the first, from the same reference, so that hold repair pads their paths for the
# earlier reference. The SDC that the stage writes is the flow's own.
# The reference pin is the one that the stage's SDC gives the inputs.
set padded_inputs [get_ports $::env(TOP_PADDED_INPUTS)]
if { [llength $padded_inputs] == 0 } {
  utl::error FLW 172 "No input matches TOP_PADDED_INPUTS."
}
set sdc_file [open $::env(RESULTS_DIR)/5_1_grt.sdc]
set reference ""
foreach line [split [read $sdc_file] "\n"] {
  if { [string match "set_input_delay * -min *job_data*" $line] \
    && [regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> reference] } {
    break
  }
}
close $sdc_file
if { $reference == "" } {
  utl::error FLW 173 "The stage's SDC gives the job inputs no reference pin."
}
set_input_delay -clock clk -reference_pin [get_pins $reference] -min -$::env(TOP_PORT_HOLD_EXTRA) \
  -add_delay $padded_inputs
puts "Inputs padded for hold by $::env(TOP_PORT_HOLD_EXTRA) ps from $reference: [llength $padded_inputs]."

# TILE OUTPUTS
# A tile promises its outputs no earlier than TOP_TILE_OUTPUT_HOLD ps after its own reference, the
# clock arrival at its clk pin plus the mean latency inside that its FF view's report gives (its
# output budget). The tile's view gives its real clock to output delays, which come later, so
# the hold repair would let the band need the outputs later than promised: on run 11 of the run
# record Top 07 the band needed one tile's results up to 56 ps after its reference. For this stage,
# each tile's outputs also arrive TOP_TILE_OUTPUT_HOLD ps after the band register whose early
# arrival at FF comes nearest the tile's reference.
set report_file [file rootname $::env(TILE_FAST_LIB)].rpt
set tile_latency ""
set report [open $report_file]
foreach line [split [read $report] "\n"] {
  regexp {mean clock latency ([0-9.]+) ps} $line -> tile_latency
}
close $report
if { $tile_latency == "" } {
  utl::error FLW 174 "$report_file gives no mean clock latency."
}
# Arrivals on the flow's extraction of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set band_pins {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  if { [string match SDFH* [get_property [get_property $pin instance] ref_name]] } {
    lappend band_pins [list [get_property $pin arrival_min_rise] $pin]
  }
}
set band_pins [lsort -real -index 0 $band_pins]
set tiles 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] != "csc_tile" } {
    continue
  }
  set tile [$inst getName]
  set reference [expr { [get_property [get_pins $tile/clk] arrival_min_rise] + $tile_latency }]
  set chosen [lindex $band_pins 0]
  foreach entry $band_pins {
    if { abs([lindex $entry 0] - $reference) < abs([lindex $chosen 0] - $reference) } {
      set chosen $entry
    }
  }
  set outputs {}
  foreach port $::env(TOP_TILE_OUTPUTS) {
    lappend outputs {*}[get_pins $tile/$port]
  }
  set_input_delay -clock clk -reference_pin [lindex $chosen 1] -min $::env(TOP_TILE_OUTPUT_HOLD) \
    -add_delay $outputs
  puts [format "%s: reference %.1f ps, outputs from %s at %.1f ps" $tile $reference \
    [get_full_name [lindex $chosen 1]] [lindex $chosen 0]]
  incr tiles
}
if { $tiles != 8 } {
  utl::error FLW 176 "$tiles tiles found, not 8."
}
