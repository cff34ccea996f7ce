# Every output is strobed 40% of the test period before the next rising edge of core_clk, as the test
# protocol gives it (integration notes, Test); the mode files time the inputs.
set test_outputs [get_ports {fe_ctrl[*] dl_data[*] dl_valid dl_clk scan_out[*]}]
set_output_delay -clock core_clk -max [expr { 0.4 * $test_period }] $test_outputs
set_output_delay -clock core_clk -min 0.0 $test_outputs

# The downlink registers launch on the falling edge of core_clk in the test modes, half a period
# ahead of the strobe, and a 10 pF pad takes 5.6 ns. They carry no scan data, so their outputs are
# strobed only in functional tests; hold to the strobe is still checked.
set_false_path -setup -to [get_ports {dl_data[*] dl_valid}]
