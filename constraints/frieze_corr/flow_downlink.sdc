# The tree builder fails on a generated clock at the divider's own output, so the flow puts one on the
# test mux's output for the downlink registers and a second, forwarded, on the dl_clk port.
create_generated_clock -name dl_divided_clk -source [get_ports core_clk] -divide_by 2 \
  [get_pins -hierarchical {*u_dl_clock_mux/u_cell/X}]
create_generated_clock -name dl_clk -source [get_ports core_clk] -divide_by 2 [get_ports dl_clk]

set downlink [get_ports {dl_data[*] dl_valid}]
set_output_delay -clock dl_clk -max 7.0 $downlink
set_output_delay -clock dl_clk -min -1.0 $downlink

# Until the tree is built the forwarded clock is ideal and misses the delay of its own pad, which its
# data pays in full (about 5.6 ns at 10 pF), so the downlink outputs are judged from the tree on.
if { ![info exists ::clock_tree_built] || !$::clock_tree_built } {
  set_false_path -setup -to $downlink
}

# With both corners in one session the divided clock takes the slow latency up to its divider at the
# fast corner too, about 3 ns of hold that does not exist, and repair would fill these paths with
# delay cells. Hold into the downlink registers is repaired in a session of each corner alone
# (flow/frieze_corr/mode_hold.tcl), which sets single_corner_session.
if { ![info exists ::single_corner_session] || !$::single_corner_session } {
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dl_divided_clk]
}
