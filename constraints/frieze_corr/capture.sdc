set test_period 40.0
create_clock -name core_clk -period $test_period [get_ports core_clk]

# scan capture: registers take their functional inputs
set_case_analysis 0 [get_ports scan_en]
# scan capture: every register is clocked from core_clk, so crossings are ordinary paths
set_case_analysis 1 [get_ports test_mode]
# the test protocol holds rst_n high through the capture cycle as well
set_case_analysis 1 [get_ports rst_n]

source constraints/frieze_corr/environment.sdc
source constraints/frieze_corr/test_ports.sdc

# The tester changes the inputs 20% to 25% of the period after the falling edge of core_clk, so
# they are stable across the rising capture edge and the falling one half a period after it.
set test_inputs [get_ports {rx_sample[*] ul_data[*] ul_valid scan_in[*]}]
set_input_delay -clock core_clk -clock_fall -max [expr { 0.25 * $test_period }] $test_inputs
set_input_delay -clock core_clk -clock_fall -min [expr { 0.2 * $test_period }] $test_inputs

# In the capture cycle every register takes its functional input, so scan_in reaches no selected
# register input and its paths into scan inputs are false in this mode.
set_false_path -from [get_ports {scan_in[*]}]
