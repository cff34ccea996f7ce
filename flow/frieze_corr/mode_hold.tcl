# Hold repair at one corner alone (CORNERS) in one mode (HOLD_MODE). In the functional mode it
# takes the downlink registers, whose divided clock the flow's two-corner sessions cannot time; in
# the test modes it takes the paths between the clock trees that test_mode joins, which the flow's
# functional SDC does not time at all.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
set mode $::env(HOLD_MODE)
if { $mode == "func" } {
  set ::single_corner_session 1
  read_sdc $::env(TREE_SDC_FILE)
} else {
  read_sdc constraints/frieze_corr/$mode.sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# the two-corner repair has judged every other functional capture
if { $mode == "func" } {
  set_false_path -hold -to [get_clocks {core_clk rx_clk ul_clk}]
}
estimate_parasitics -placement
report_worst_slack -min -digits 3

repair_timing -hold -hold_margin 0.1 -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min -digits 3

set summary_stage hold_${mode}_$::env(CORNERS)
set summary_parasitics -placement
source [file join [file dirname [info script]] .. common placed.tcl]
write_db $::env(RESULTS_DIR)/4_2_mode_hold.odb
