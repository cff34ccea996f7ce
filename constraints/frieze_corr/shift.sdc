set test_period 40.0
create_clock -name core_clk -period $test_period [get_ports core_clk]

# scan shift: the chains are connected
set_case_analysis 1 [get_ports scan_en]
# scan shift: every register is clocked from core_clk
set_case_analysis 1 [get_ports test_mode]
# the test protocol holds rst_n high through every shift cycle
set_case_analysis 1 [get_ports rst_n]

source constraints/frieze_corr/environment.sdc
source constraints/frieze_corr/test_ports.sdc

# inputs change up to 40% of the period after each shift edge
set test_inputs [get_ports {rx_sample[*] ul_data[*] ul_valid scan_in[*]}]
set_input_delay -clock core_clk -max [expr { 0.4 * $test_period }] $test_inputs
set_input_delay -clock core_clk -min 0.0 $test_inputs

# While shifting, every register takes its scan input, so no functional input reaches a selected
# register input and these paths into D pins are false in this mode.
set_false_path -from [get_ports {rx_sample[*] ul_data[*] ul_valid}]
