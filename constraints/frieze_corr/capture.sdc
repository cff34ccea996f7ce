set test_period 40.0
create_clock -name core_clk -period $test_period [get_ports core_clk]

# scan capture: registers take their functional inputs
set_case_analysis 0 [get_ports scan_en]
# scan capture: every register is clocked from core_clk, so crossings are ordinary paths
set_case_analysis 1 [get_ports test_mode]
# the test protocol holds rst_n high through the capture cycle as well
set_case_analysis 1 [get_ports rst_n]

# The tester changes the functional inputs 70% to 75% of the period after each rising edge, so
# they are stable across both the rising capture edge and the falling one half a period later.
set test_input_first 0.70
set test_input_last 0.75

source constraints/frieze_corr/environment.sdc
source constraints/frieze_corr/test_ports.sdc
