# OCV DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT LOADS
set_load 5 [get_ports *]

# BUDGETS FROM THE MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
# The grade's file sets the tile's budgets.

# BEAT PORT
set beat_inputs [get_ports {beat_valid beat_index[*] beat_data[*]}]
set_input_delay {*}$clk_outside -max $tile_input_max $beat_inputs
set_input_delay {*}$clk_outside -min $tile_input_min $beat_inputs
set_output_delay {*}$clk_outside -max $tile_output_max [get_ports beat_credit]
set_output_delay {*}$clk_outside -min $tile_output_min [get_ports beat_credit]

# RESULT PORT
set result_outputs [get_ports {result_valid result_data[*]}]
set_output_delay {*}$clk_outside -max $tile_output_max $result_outputs
set_output_delay {*}$clk_outside -min $tile_output_min $result_outputs
set_input_delay {*}$clk_outside -max $tile_input_max [get_ports result_credit]
set_input_delay {*}$clk_outside -min $tile_input_min [get_ports result_credit]

# EVENTS
set_output_delay {*}$clk_outside -max $tile_output_max [get_ports node_done]
set_output_delay {*}$clk_outside -min $tile_output_min [get_ports node_done]

# RESET
# The band drives rst_n from a register on clk, so it is timed like the other inputs.
set_input_delay {*}$clk_outside -max $tile_input_max [get_ports rst_n]
set_input_delay {*}$clk_outside -min $tile_input_min [get_ports rst_n]

# TEST ENABLES
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_outside -max $tile_test_input_max $test_inputs
set_input_delay {*}$clk_outside -min $tile_input_min $test_inputs

# SCAN CHAINS
set scan_budget [expr {0.25 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$clk_outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[*]}]
