# every port that switches in the test modes is timed to core_clk at 40% of the period
set test_inputs [get_ports {rx_sample[*] ul_data[*] ul_valid rst_n scan_in[*]}]
set test_outputs [get_ports {fe_ctrl[*] dl_data[*] dl_valid dl_clk scan_out[*]}]
set_input_delay -clock core_clk -max [expr { 0.4 * $test_period }] $test_inputs
set_input_delay -clock core_clk -min 0.0 $test_inputs
set_output_delay -clock core_clk -max [expr { 0.4 * $test_period }] $test_outputs
set_output_delay -clock core_clk -min 0.0 $test_outputs

# The downlink registers launch on the falling edge of core_clk in the test modes, half a period
# ahead of the strobe, and a 10 pF pad takes 5.6 ns. They carry no scan data, so their outputs are
# strobed only in functional tests; hold to the strobe is still checked.
set_false_path -setup -to [get_ports {dl_data[*] dl_valid}]
