# hold into the downlink registers at one corner alone (CORNERS), where the divided clock has its
# own latency; the flow's two-corner sessions leave these paths out
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
set ::single_corner_session 1
read_sdc $::env(TREE_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

set downlink [all_registers -clock dl_divided_clk]
report_checks -path_delay min -to $downlink -group_path_count 3 -digits 3
report_worst_slack -min -digits 3

repair_timing -hold -hold_margin 0.1 -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay min -to $downlink -group_path_count 3 -digits 3
report_worst_slack -min -digits 3

set summary_stage downlink_hold_$::env(CORNERS)
set summary_parasitics -placement
source [file join [file dirname [info script]] .. common placed.tcl]
write_db $::env(RESULTS_DIR)/4_2_downlink_hold.odb
