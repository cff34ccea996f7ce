# the capture tree's roots go back on the rx_clk mux output, beside the main tree's root buffer
set block [ord::get_db_block]
set root_net [[[$block findInst u_core/u_clock_reset/u_rx_clock_mux/u_cell] findITerm X] getNet]
foreach name {u_rx_capture_buffer u_rx_capture_inverter} {
  set root [$block findInst u_core/u_clock_reset/$name/u_cell]
  $root setDoNotTouch 0
  [$root findITerm A] disconnect
  [$root findITerm A] connect $root_net
  $root setDoNotTouch 1
}
odb::dbNet_destroy [$block findNet u_core/u_clock_reset/rx_capture_parked]
utl::info FLW 936 "capture tree joined to [$root_net getName]"

source [file join [file dirname [info script]] .. common cts_repair.tcl]
