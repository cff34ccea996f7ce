# Last repairs on the routed chip, one mode (ECO_MODE) a session at the slow and fast corners:
# electrical limits and setup in the functional mode, hold in every mode. Only new and resized cells
# move, and only their nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set mode $::env(ECO_MODE)
set ::clock_tree_built 1
read_sdc constraints/frieze_corr/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)

# With both corners in one session the divided clock takes the slow latency up to its divider at the
# fast corner too, so its hold is left to the single-corner pass after the clock tree.
if { $mode == "func" } {
  set_false_path -hold -to [get_clocks dl_clk]
  set_false_path -hold -from [get_clocks dl_clk]
}

# parasitics of the routed wires, from eco_parasitics.tcl
read_spef $::env(RESULTS_DIR)/5_4_eco_$mode.spef
set_propagated_clock [all_clocks]

proc worst { corner delay } {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1]
  if { [llength $paths] == 0 } {
    return none
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}
proc summary { label } {
  foreach corner $::env(CORNERS) {
    utl::info FLW 940 "eco $label, $::env(ECO_MODE) $corner: setup [worst $corner max], hold [worst $corner min]"
  }
}
summary before

# every cell keeps its place unless the repair below creates or resizes it
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental -allow_congestion

if { $mode == "func" } {
  repair_design -slew_margin 20 -cap_margin 30
  repair_timing -setup -setup_margin 0.05 -skip_last_gasp
}
repair_timing -hold -hold_margin 0.05

foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [lindex [dict get $before [$inst getName]] 0] == [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] } {
    $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 2]
  }
}
check_placement -verbose

# nets of every new, resized or moved cell lose their wires and are routed again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] } {
    lassign [dict get $before $name] master location
    if { $master == [[$inst getMaster] getName] && $location == [$inst getLocation] } {
      continue
    }
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] && [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 941 "eco $mode: $changed cells new, resized or moved, [dict size $touched] nets to route"
global_route -end_incremental -allow_congestion

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_${mode}_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args
if { [repair_antennas] } {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_${mode}_antennas.log

filler_placement $::env(FILL_CELLS)
set summary_stage eco_$mode
set summary_parasitics -global_routing
source [file join [file dirname [info script]] .. common placed.tcl]

if { ![design_is_routed] } {
  utl::error FLW 942 "eco $mode: unrouted nets remain"
}
write_db $::env(RESULTS_DIR)/5_4_eco.odb
