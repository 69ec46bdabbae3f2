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
