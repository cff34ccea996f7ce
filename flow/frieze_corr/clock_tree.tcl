# rx_clk and ul_clk muxes beside their own pads, so that each local tree starts at its pad and not
# where placement pulled the mux towards core_clk, which reaches it only in test mode
set block [ord::get_db_block]
set core [$block getCoreArea]
set muxes {}
foreach {mux pad} {
  u_core/u_clock_reset/u_rx_clock_mux/u_cell u_pad_rx_clk
  u_core/u_clock_reset/u_ul_clock_mux/u_cell u_pad_ul_clk
} {
  set mux [$block findInst $mux]
  lappend muxes $mux
  set pad_box [[$block findInst $pad] getBBox]
  set y [expr { [$pad_box yMin] + ([$pad_box yMax] - [$pad_box yMin]) / 2 }]
  if { [$pad_box xMax] <= [$core xMin] } {
    set x [expr { [$core xMin] + [ord::microns_to_dbu 5] }]
  } else {
    set x [expr { [$core xMax] - [ord::microns_to_dbu 5] - [[$mux getMaster] getWidth] }]
  }
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED
}

# downlink output registers at double drive: their clock comes through the test mux and the tree,
# the forwarded clock straight from the divider, and the 10 pF pad behind each is slower on a weak edge
foreach register [get_cells -hierarchical {*u_framer/dl_data*_DFF* *u_framer/dl_valid*_DFF*}] {
  replace_cell $register sg13g2_sdfrbpq_2
}

# The downlink data reach their pads later than the forwarded clock, through the test mux, the tree
# and the registers. A delay cell is placed ahead of the forwarded clock's buffer, which puts the slow
# corner's setup at +0.38 ns and leaves over 7 ns of hold.
set forward_buffer [$block findInst u_core/u_clock_reset/u_dl_clock_buffer/u_cell]
set forward_input [$forward_buffer findITerm A]
set divided_net [$forward_input getNet]
set forward_delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] \
  u_core/u_clock_reset/dl_clock_delay]
$forward_delay setLocation {*}[$forward_buffer getLocation]
$forward_delay setPlacementStatus PLACED
set delayed_net [odb::dbNet_create $block u_core/u_clock_reset/dl_clock_delayed]
$forward_buffer setDoNotTouch 0
$forward_input disconnect
[$forward_delay findITerm A] connect $divided_net
[$forward_delay findITerm X] connect $delayed_net
$forward_input connect $delayed_net
$forward_buffer setDoNotTouch 1
$forward_delay setDoNotTouch 1

# Capture tree: the root buffer and inverter of the rx_clk port registers beside the mux, each with
# one leaf buffer for every group of up to eight registers along the pad column. The roots are
# parked off the mux output while the tree builder runs, so that it neither clones the inverter
# nor pads this tree to the depth of the main one; clock_tree_join.tcl connects them again.
set rx_mux [$block findInst u_core/u_clock_reset/u_rx_clock_mux/u_cell]
set mux_box [$rx_mux getBBox]
set parked [odb::dbNet_create $block u_core/u_clock_reset/rx_capture_parked]
set x [expr { [$mux_box xMax] + [ord::microns_to_dbu 2] }]
foreach {name master leaf_name} {
  u_core/u_clock_reset/u_rx_tree_buffer/u_cell {} {}
  u_core/u_clock_reset/u_rx_capture_buffer/u_cell sg13g2_buf_16 rx_capture_leaf
  u_core/u_clock_reset/u_rx_capture_inverter/u_cell sg13g2_inv_16 rx_capture_n_leaf
} {
  set root [$block findInst $name]
  $root setDoNotTouch 0
  if { $master != "" } {
    $root swapMaster [[ord::get_db] findMaster $master]
  }
  $root setLocation $x [$mux_box yMin]
  $root setPlacementStatus PLACED
  set x [expr { $x + [[$root getMaster] getWidth] + [ord::microns_to_dbu 2] }]
  if { $leaf_name == "" } {
    $root setDoNotTouch 1
    continue
  }

  set root_output [$root findITerm [expr { [string match *_inv_* $master] ? "Y" : "X" }]]
  set loads {}
  foreach iterm [[$root_output getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [list $iterm [lindex [[$iterm getInst] getLocation] 1]]
    }
  }
  set loads [lsort -integer -index 1 $loads]
  set groups [expr { ([llength $loads] + 7) / 8 }]
  set start 0
  for { set group 0 } { $group < $groups } { incr group } {
    set size [expr { ([llength $loads] - $start) / ($groups - $group) }]
    set members [lrange $loads $start [expr { $start + $size - 1 }]]
    incr start $size
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] u_core/u_clock_reset/${leaf_name}_$group]
    set leaf_net [odb::dbNet_create $block u_core/u_clock_reset/${leaf_name}_${group}_clock]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect [$root_output getNet]
    [$leaf findITerm X] connect $leaf_net
    set y 0
    foreach member $members {
      [lindex $member 0] disconnect
      [lindex $member 0] connect $leaf_net
      incr y [lindex $member 1]
    }
    $leaf setLocation [expr { [[$block getCoreArea] xMin] + [ord::microns_to_dbu 20] }] [expr { $y / [llength $members] }]
    $leaf setPlacementStatus PLACED
    utl::info FLW 935 "[$leaf getName]: [llength $members] capture registers"
  }

  set root_input [$root findITerm A]
  $root_input disconnect
  $root_input connect $parked
  $root setDoNotTouch 1
}

detailed_placement

# the tree builder moves the cells that drive a clock net, so the muxes are held where they are
foreach mux $muxes {
  $mux setPlacementStatus FIRM
}
foreach name {tree_buffer capture_buffer capture_inverter} {
  [$block findInst u_core/u_clock_reset/u_rx_${name}/u_cell] setPlacementStatus FIRM
}
