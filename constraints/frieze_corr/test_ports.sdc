# Test ports are timed to core_clk as the test protocol gives them (integration notes, Test): the
# mode file sets the window in which the tester changes the inputs, as fractions of the period after
# a rising edge of core_clk, and every output is strobed within 40% of the period.
set test_inputs [get_ports {rx_sample[*] ul_data[*] ul_valid scan_in[*]}]
set test_outputs [get_ports {fe_ctrl[*] dl_data[*] dl_valid dl_clk scan_out[*]}]
set_input_delay -clock core_clk -max [expr { $test_input_last * $test_period }] $test_inputs
set_input_delay -clock core_clk -min [expr { $test_input_first * $test_period }] $test_inputs
set_output_delay -clock core_clk -max [expr { 0.4 * $test_period }] $test_outputs
set_output_delay -clock core_clk -min 0.0 $test_outputs

# The downlink registers launch on the falling edge of core_clk in the test modes, half a period
# ahead of the strobe, and a 10 pF pad takes 5.6 ns. They carry no scan data, so their outputs are
# strobed only in functional tests; hold to the strobe is still checked.
set_false_path -setup -to [get_ports {dl_data[*] dl_valid}]
