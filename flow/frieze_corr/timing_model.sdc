# The chip's timing model is written from its functional clocks alone: a driving cell or a load here
# would be counted into every arc.
source constraints/frieze_corr/clocks_func.sdc

# The divided downlink clock is left out. write_timing_model keeps only the arcs of clocks defined on
# ports, so dl_clk, dl_data and dl_valid have no arcs in the model either way.

# functional clocking: the test muxes pass the pad clocks, so core_clk stays out of the rx_clk and
# ul_clk registers
set_case_analysis 0 [get_ports test_mode]
