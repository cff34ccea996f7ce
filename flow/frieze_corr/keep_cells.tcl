# The flow strips every buffer ahead of placement. The forwarded clock's own buffer in front of the
# dl_clk pad and the roots of the two rx_clk trees are kit cells of the RTL, so they are kept.
set_dont_touch [get_cells -hierarchical *u_dl_clock_buffer/u_cell]
set_dont_touch [get_cells -hierarchical {*u_rx_tree_buffer/u_cell *u_rx_capture_buffer/u_cell *u_rx_capture_inverter/u_cell}]
