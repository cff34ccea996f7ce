# The test mode input is held by case analysis in the flow's SDC, so design repair passed over its
# net, which runs from a south pad to the clock muxes on three edges. Released, it is buffered like
# any other net.
set test_mode [get_ports -quiet test_mode]
if { [llength $test_mode] > 0 } {
  unset_case_analysis $test_mode
  estimate_parasitics -placement
  repair_design
  set_case_analysis 0 $test_mode
}

# setup repair on the placement's wire estimates, ahead of legalisation; hold waits for the clock tree
estimate_parasitics -placement
repair_timing_helper -setup
