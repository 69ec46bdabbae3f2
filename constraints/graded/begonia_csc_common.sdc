# OCV DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The queue and bank macros have only a typical Liberty view, so they carry twice the derate of the cells.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# PORT LOADS
set_load 5 [get_ports *]

# BUDGETS FROM THE MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# JOB LINK
set job_inputs [get_ports {job_valid job_data[*]}]
set_input_delay {*}$clk_outside -max $job_budget $job_inputs
set_input_delay {*}$clk_outside -min 0 $job_inputs
set_output_delay {*}$clk_outside -max $job_budget [get_ports job_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports job_ready]

# RESULT LINK
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$clk_outside -max $result_budget $result_outputs
set_output_delay {*}$clk_outside -min 0 $result_outputs
set_input_delay {*}$clk_outside -max $job_budget [get_ports res_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports res_ready]

# FILL PORT
set fill_inputs [get_ports {fill_valid fill_addr[*] fill_word[*] fill_data[*]}]
set_input_delay {*}$clk_outside -max $fill_budget $fill_inputs
set_input_delay {*}$clk_outside -min 0 $fill_inputs
set_output_delay {*}$clk_outside -max $fill_budget [get_ports fill_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports fill_ready]

# AHB-LITE PORT
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$hclk_outside -max $ahb_budget $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# SCAN CHAINS
set clk_scan_budget [expr {0.25 * [get_property [get_clocks clk] period]}]
set hclk_scan_budget [expr {0.25 * [get_property [get_clocks hclk] period]}]
# Chains 0 to 16 hold clk registers (the tiles' and the band's), chain 17 the band's hclk registers.
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain <= 16} {incr chain} {
  lappend clk_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_outside -max $clk_scan_budget $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max $clk_scan_budget $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$hclk_outside -max $hclk_scan_budget [get_ports {scan_in[17]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$hclk_outside -max $hclk_scan_budget [get_ports {scan_out[17]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[17]}]

# SCAN AND TEST ENABLES
# scan_en and test_mode count from clk alone. Where they reach hclk registers they take the crossing bound,
# because a second delay on hclk would also reach the clk registers and ports as a false crossing.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_outside -max $clk_scan_budget $test_inputs
set_input_delay {*}$clk_outside -min 0 $test_inputs

# COMPUTE RESET
# rst_n has no budget. Its delay only names the clock, and the bound below times its paths.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
# rst_n is asynchronous. It reaches the reset synchronizer and, to force the readies and res_valid low at once,
# those outputs, so every path from it is bounded to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer takes rst_n at any time, so no hold or removal check applies.
set_false_path -hold -from [get_ports rst_n]
