# Last repairs on the routed chip, one session a step (ECO_MODE) at the slow and fast corners:
# shared tie cells first, then electrical limits (twice, ECO_STEP numbers the sessions), hold in each
# test mode, and setup and hold in the functional mode.
# Only new and resized cells move, and only their nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set mode $::env(ECO_MODE)
set session $::env(ECO_STEP)_$mode
set ::clock_tree_built 1
read_sdc constraints/frieze_corr/[expr { $mode in {ties electrical} ? "func" : $mode }].sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)

# With both corners in one session the divided clock takes the slow latency up to its divider at the
# fast corner too, so its hold is left to the single-corner pass after the clock tree.
if { $mode in {ties electrical func} } {
  set_false_path -hold -to [get_clocks dl_clk]
  set_false_path -hold -from [get_clocks dl_clk]
}

# sign-off's parasitics of the routed wires, one SPEF a corner; the tie session times nothing
set spef_names [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]
if { $mode != "ties" } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_PARASITICS)/[dict get $spef_names $corner].spef
  }
}
set_propagated_clock [all_clocks]

proc worst { corner delay } {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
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
if { $mode != "ties" } {
  summary before
}

# every cell keeps its place unless the repair below creates or resizes it
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental -allow_congestion

proc centre { iterms } {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    incr y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set count [llength $iterms]
  return [list [ord::dbu_to_microns [expr { $x / $count }]] [ord::dbu_to_microns [expr { $y / $count }]]]
}
proc sta_pins { iterms } {
  return [lmap iterm $iterms { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
}

set touched [dict create]

if { $mode == "ties" } {
  # The floorplan's tie repair leaves one tie cell on every constant SRAM pin, 2,388 cells in all.
  # Neighbouring pins of one SRAM that take the same value share one tie cell, up to the SDC's
  # fanout limit of 8 and within 40 um, which frees the cells' area and changes no logic.
  set ties [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { $master ni {sg13g2_tielo sg13g2_tiehi} } {
      continue
    }
    set output [$inst findITerm [expr { $master == "sg13g2_tielo" ? "L_LO" : "L_HI" }]]
    set net [$output getNet]
    set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
    if { [llength $loads] != 1 || ![string match RM_IHPSG13_* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
      continue
    }
    set load [lindex $loads 0]
    set box [$load getBBox]
    dict lappend ties "[[$load getInst] getName] $master" \
      [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $inst $net $load]
  }
  set pins 0
  set removed 0
  set shared 0
  dict for {key entries} $ties {
    incr pins [llength $entries]
    set groups {}
    foreach entry [lsort -real -index 1 [lsort -real -index 0 $entries]] {
      lassign $entry x y
      if { [llength $groups] == 0 || [llength [lindex $groups end]] == 8
        || abs($x - $first_x) + abs($y - $first_y) > 40 } {
        lappend groups {}
        set first_x $x
        set first_y $y
      }
      lset groups end [concat [lindex $groups end] [list $entry]]
    }
    foreach group $groups {
      if { [llength $group] < 2 } {
        continue
      }
      set keeper [lindex $group [expr { [llength $group] / 2 }]]
      set kept_net [lindex $keeper 3]
      foreach entry $group {
        if { $entry == $keeper } {
          continue
        }
        lassign $entry x y tie net load
        $load disconnect
        $load connect $kept_net
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr removed
      }
      dict set touched [$kept_net getName] $kept_net
      incr shared
    }
  }
  utl::info FLW 946 "eco ties: $pins constant SRAM pins, $shared tie cells now shared, $removed removed"
}

if { $mode == "electrical" } {
  # A register clock pin with a slow edge, where the tree builder hung it on an upper level across
  # the array, gets a buffer beside it. At the slow corner 0.18 ns stands for the typical corner's
  # 150 ps limit. The slow pins of one net are grouped by place, by x and then y, each group at most
  # 8 pins within 100 um of its first, and each group gets its own buffer: one buffer at the centre
  # of pins far apart would still drive the long wire between them.
  set slow_clocks {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]
        && [get_property [lindex [sta_pins [list $iterm]] 0] slew_max] > 0.18 } {
        dict lappend slow_clocks [$net getName] $iterm
      }
    }
  }
  set far_pins 0
  set count 0
  dict for {name iterms} $slow_clocks {
    set entries [lmap iterm $iterms { concat [centre [list $iterm]] [list $iterm] }]
    set groups {}
    foreach entry [lsort -real -index 0 [lsort -real -index 1 $entries]] {
      lassign $entry x y iterm
      if { [llength $groups] == 0 || [llength [lindex $groups end]] == 8
        || abs($x - $first_x) + abs($y - $first_y) > 100 } {
        lappend groups {}
        set first_x $x
        set first_y $y
      }
      lset groups end [concat [lindex $groups end] [list $iterm]]
    }
    foreach group $groups {
      incr count
      insert_buffer -net [get_nets $name] -load_pins [sta_pins $group] -location [centre $group] \
        -buffer_cell sg13g2_buf_8 -buffer_name eco_clock_${session}_$count -net_name eco_clock_${session}_${count}_net
    }
    incr far_pins [llength $iterms]
  }
  utl::info FLW 943 "eco electrical: $far_pins clock pins on [dict size $slow_clocks] nets, $count buffers beside them"

  # SRAM inputs above three quarters of their own slew limit get a buffer beside the pins of each
  # SRAM pair on their net, and a buffer that drives such a net is sized up, since the net is then a
  # long wire across the SRAM column to that buffer.
  set slow_pins {}
  foreach inst [$block getInsts] {
    if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } {
        continue
      }
      set slew [get_property [lindex [sta_pins [list $iterm]] 0] slew_max]
      if { $slew > 0.75 * 0.5952 } {
        dict lappend slow_pins [$net getName] $iterm
      }
    }
  }
  set count 0
  set drivers 0
  dict for {name iterms} $slow_pins {
    set groups {}
    foreach iterm [lsort -command { apply {{a b} { expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] } }} } $iterms] {
      set y [ord::dbu_to_microns [[$iterm getBBox] yMin]]
      if { [llength $groups] == 0 || $y - $last_y > 50 } {
        lappend groups {}
      }
      lset groups end [concat [lindex $groups end] [list $iterm]]
      set last_y $y
    }
    foreach group $groups {
      incr count
      insert_buffer -net [get_nets $name] -load_pins [sta_pins $group] -location [centre $group] \
        -buffer_cell sg13g2_buf_8 -buffer_name eco_sram_${session}_$count -net_name eco_sram_${session}_${count}_net
    }
    set output [[$block findNet $name] getFirstOutput]
    if { $output == "NULL" } {
      continue
    }
    set driver [$output getInst]
    if { [string match sg13g2_buf_* [[$driver getMaster] getName]]
      && [[$driver getMaster] getName] ni {sg13g2_buf_8 sg13g2_buf_16} } {
      replace_cell [get_cells [$driver getName]] sg13g2_buf_8
      incr drivers
    }
  }
  utl::info FLW 944 "eco electrical: [dict size $slow_pins] SRAM input nets, $count buffers beside their pins, $drivers drivers sized up"

  # Nets changed above have no extracted parasitics, and repair_design would take them as bare pin
  # loads, so it works on placement estimates.
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 30
}

# The wires that this session adds have no extracted parasitics, so setup is repaired with a margin
# for them. Buffer removal is left out: it crashed on the buffers that the electrical session put
# beside the SRAM pins.
if { $mode == "func" } {
  repair_timing -setup -setup_margin 0.3 -skip_last_gasp -skip_buffer_removal
}
if { $mode in {shift capture func} } {
  repair_timing -hold -hold_margin 0.05
}

# A hold cell between a scan_in pad and its chain head splits a routed net into two that have no
# parasitics in this session, and one such path read 0.17 ns worse at sign-off than here. A chain
# head left under 0.25 ns at either corner gets one more delay cell beside its pin.
if { $mode == "shift" } {
  set heads [dict create]
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -from [get_ports scan_in*] -scenes $corner -slack_max 0.25 \
      -group_path_count 100 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      dict set heads [get_full_name $pin] $pin
    }
  }
  set count 0
  dict for {name pin} $heads {
    incr count
    set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set location [lmap value [$register getLocation] { ord::dbu_to_microns $value }]
    insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -location $location \
      -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name eco_hold_$count -net_name eco_hold_${count}_net
  }
  utl::info FLW 945 "eco shift: $count chain heads given one more delay cell"
}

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

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_${session}_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args

# The router's repairs can move wires of nets that this session did not touch, and a net so moved
# can need a diode of its own, so diodes are placed and routed again until none is needed.
for { set pass 0 } { $pass < 3 && [repair_antennas] } { incr pass } {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_${session}_antennas.log

filler_placement $::env(FILL_CELLS)
set summary_stage eco_$session
set summary_parasitics -global_routing
source [file join [file dirname [info script]] .. common placed.tcl]

if { ![design_is_routed] } {
  utl::error FLW 942 "eco $mode: unrouted nets remain"
}
write_db $::env(RESULTS_DIR)/5_4_eco.odb
