# four scan chains stitched by location after global placement; at the top each chain runs from its
# scan_in pad through top registers into the array and from the array through more to its scan_out pad
# the flow sources this inside a procedure, so what the procedures share is global
set ::block [ord::get_db_block]
set ::lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set ::tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set ::lockup_count 0
set block $::block
set chain_count 4

proc microns { value } {
  return [ord::dbu_to_microns $value]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# the clock a register shifts on: the first cell behind its clock pin that is not an inverter, buffer
# or clock gate, and whether an odd number of inverters lies between; a kept buffer of the RTL starts
# a tree of its own
proc clock_source { net } {
  set inverted 0
  while { 1 } {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return [list [$net getName] $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_inv_} $master] } {
      set inverted [expr { !$inverted }]
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {^sg13g2_buf_} $master] && ![$inst isDoNotTouch] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {^sg13g2_s?lgcp_} $master] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inverted]
    }
  }
}

# order registers in strips about as wide as the mean spacing allows: columns from west to east
# (direction columns) or rows from north to south (direction rows), turning at the end of each strip
proc serpentine { registers direction } {
  if { [llength $registers] < 2 } {
    return $registers
  }
  set xs [lmap register $registers { lindex $register 1 }]
  set ys [lmap register $registers { lindex $register 2 }]
  set area [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0) * \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1.0) }]
  set strip [expr { max(5.0, sqrt(3.0 * $area / [llength $registers])) }]
  set keyed {}
  foreach register $registers {
    lassign $register inst x y
    if { $direction == "columns" } {
      set band [expr { int(floor($x / $strip)) }]
      set along [expr { $band % 2 ? -$y : $y }]
    } else {
      set band [expr { -int(floor($y / $strip)) }]
      set along [expr { $band % 2 ? -$x : $x }]
    }
    lappend keyed [list $band $along $register]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
}

# registers of one chain part grouped by clock source, each group in strips: falling-edge ones first,
# then the other trees, and the core clock's own tree last ahead of the array or first behind it
proc chain_part { registers direction core_source core_rank } {
  set groups [dict create]
  foreach register $registers {
    lassign $register inst x y source inverted
    if { $inverted } {
      set rank 0
    } elseif { $source == $core_source } {
      set rank $core_rank
    } else {
      set rank 2
    }
    dict lappend groups [list $rank $source] $register
  }
  set ordered {}
  foreach key [lsort [dict keys $groups]] {
    lappend ordered {*}[serpentine [dict get $groups $key] $direction]
  }
  return $ordered
}

proc make_net { name } {
  global block
  set net [odb::dbNet_create $block $name]
  if { $net == "NULL" } {
    utl::error FLW 911 "scan: net $name exists"
  }
  return $net
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [make_net "[$inst getName]_scan_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

# A register on another clock tree than the one before it takes its shift data from a latch that is
# open while the launching clock is low, so that the skew between the trees cannot break hold. Only
# a falling-edge register followed by a rising-edge one needs none, since it shifts half a period
# ahead.
proc add_lockup { name previous_net previous_clock_net x y } {
  global block lockup_master tie_master
  set latch [odb::dbInst_create $block $lockup_master $name]
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  foreach cell [list $latch $tie] {
    $cell setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $cell setPlacementStatus PLACED
  }
  set high [make_net ${name}_reset_n]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $previous_net
  [$latch findITerm GATE_N] connect $previous_clock_net
  set out [make_net ${name}_q]
  [$latch findITerm Q] connect $out
  return $out
}

# a chain part from a net that carries the shift data in; returns the net that carries it out
proc stitch { chain_name in_net registers } {
  global enable_net lockup_count
  set previous_net $in_net
  set previous_source ""
  set previous_inverted 0
  set previous_clock_net NULL
  foreach register $registers {
    lassign $register inst x y source inverted
    set changed [expr { $source != $previous_source || $inverted != $previous_inverted }]
    if { $previous_clock_net != "NULL" && $changed && (!$previous_inverted || $inverted) } {
      incr lockup_count
      set previous_net [add_lockup ${chain_name}_lockup_$lockup_count $previous_net $previous_clock_net $x $y]
    }
    [$inst findITerm SCD] connect $previous_net
    [$inst findITerm SCE] connect $enable_net
    set previous_net [output_net $inst Q]
    set previous_source $source
    set previous_inverted $inverted
    set previous_clock_net [[$inst findITerm CLK] getNet]
  }
  return $previous_net
}

proc end_not_on_synchronizer { registers } {
  set last [expr { [llength $registers] - 1 }]
  for { set index $last } { $index >= 0 } { incr index -1 } {
    if { ![string match {*stage0$*} [[lindex $registers $index 0] getName]] } {
      set end [lindex $registers $index]
      return [concat [lreplace $registers $index $index] [list $end]]
    }
  }
  return $registers
}

# The top's chains end on a rising core_clk register that is no synchronizer stage, has a reset and
# takes no SRAM output or unreset register within two stages, so that the scan_out port, timed to
# core_clk, starts no crossing in the functional mode and is known after reset.
proc known_after_reset { inst } {
  set reset [$inst findITerm RESET_B]
  if { $reset == "NULL" || [$reset getNet] == "NULL" } {
    return 0
  }
  set reset_driver [net_driver [$reset getNet]]
  if { $reset_driver == "NULL" || [string match sg13g2_tie* [[[$reset_driver getInst] getMaster] getName]] } {
    return 0
  }
  return [expr { ![cone_unknown_after_reset [[$inst findITerm D] getNet] 2] }]
}

# whether the logic ahead of a net, through up to the given number of register stages, holds an SRAM
# or a register without a reset, either of which is unknown after reset; a cone too large to trace
# counts as unknown
proc cone_unknown_after_reset { net stages } {
  set queue [list [list $net $stages]]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue item]
    lassign $item net left
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    if { [dict size $seen] > 4000 } {
      return 1
    }
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master isBlock] } {
      return 1
    }
    if { [$master isSequential] } {
      set reset [$inst findITerm RESET_B]
      if { $reset == "NULL" || [$reset getNet] == "NULL" } {
        return 1
      }
      set reset_driver [net_driver [$reset getNet]]
      if { $reset_driver == "NULL" || [string match sg13g2_tie* [[[$reset_driver getInst] getMaster] getName]] } {
        return 1
      }
      set data [$inst findITerm D]
      if { $data == "NULL" } {
        return 1
      }
      if { $left > 0 } {
        lappend queue [list [$data getNet] [expr { $left - 1 }]]
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        lappend queue [list [$iterm getNet] $left]
      }
    }
  }
  return 0
}

proc end_on_core_clock { registers core_source } {
  for { set index [expr { [llength $registers] - 1 }] } { $index >= 0 } { incr index -1 } {
    lassign [lindex $registers $index] inst x y source inverted
    if { $source == $core_source && !$inverted && ![regexp {/(stage[0-9]|data_out)\$} [$inst getName]] && [known_after_reset $inst] } {
      return [concat [lreplace $registers $index $index] [list [lindex $registers $index]]]
    }
  }
  utl::error FLW 913 "scan: no core_clk register to end a chain on"
}

# A synchronizer's first stage shifts into its own second stage, so that it feeds no other register
# in any mode; the second stage is moved up behind the first where the order parted them.
proc synchronizers_together { registers } {
  set index 0
  while { $index < [llength $registers] } {
    set name [[lindex $registers $index 0] getName]
    set cut [string first "/stage0\$" $name]
    if { $cut >= 0 } {
      set prefix [string range $name 0 [expr { $cut - 1 }]]
      set follower -1
      for { set other 0 } { $other < [llength $registers] } { incr other } {
        set other_name [[lindex $registers $other 0] getName]
        if { [string first "$prefix/stage1\$" $other_name] == 0 || [string first "$prefix/data_out\$" $other_name] == 0 } {
          set follower $other
          break
        }
      }
      if { $follower >= 0 && $follower != $index + 1 } {
        set moved [lindex $registers $follower]
        set registers [lreplace $registers $follower $follower]
        if { $follower < $index } {
          incr index -1
        }
        set registers [linsert $registers [expr { $index + 1 }] $moved]
      }
    }
    incr index
  }
  return $registers
}

# scan registers and the array, if this level holds it
set array NULL
set registers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "corr_array" } {
    set array $inst
  }
  if { [$inst findITerm SCD] == "NULL" } {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [clock_source [[$inst findITerm CLK] getNet]] source inverted
  lappend registers [list $inst [microns $x] [microns $y] $source $inverted]
}
set count [llength $registers]

if { $array == "NULL" } {
  # the block: chain i is the i-th band from the south, stitched in columns from west to east
  set ::enable_net [[$block findBTerm scan_en] getNet]
  set core_source [lindex [clock_source [[$block findBTerm core_clk] getNet]] 0]
  set registers [lsort -real -index 2 $registers]
  set start 0
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set length [expr { $count / $chain_count + ($chain < $count % $chain_count) }]
    set part [chain_part [lrange $registers $start [expr { $start + $length - 1 }]] columns $core_source 3]
    set part [end_not_on_synchronizer $part]
    incr start $length

    set in_net [[$block findBTerm scan_in\[$chain\]] getNet]
    set last_net [stitch scan_chain$chain $in_net $part]

    # the port loses its tie cell and takes the last register's output through a buffer of its own,
    # since the port leaves the block
    set out_port [$block findBTerm scan_out\[$chain\]]
    set old_net [$out_port getNet]
    set tie [net_driver $old_net]
    $out_port disconnect
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] scan_out${chain}_buffer]
    $buffer setLocation {*}[[lindex $part end 0] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $last_net
    set port_net [make_net scan_out${chain}_port]
    [$buffer findITerm X] connect $port_net
    $out_port connect $port_net
    if { $tie != "NULL" } {
      odb::dbInst_destroy [$tie getInst]
    }
    odb::dbNet_destroy $old_net
    utl::info FLW 910 "scan chain $chain: $length registers"
  }
} else {
  # the top: chain i takes the i-th strip from the west; its northern half runs from the scan_in pad
  # into the array, its southern half from the array to the scan_out pad
  set ::enable_net [[$array findITerm scan_en] getNet]
  set core_source [lindex [clock_source [[$array findITerm core_clk] getNet]] 0]
  set registers [lsort -real -index 1 $registers]
  set start 0
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set length [expr { $count / $chain_count + ($chain >= $chain_count - $count % $chain_count) }]
    set strip [lrange $registers $start [expr { $start + $length - 1 }]]
    incr start $length

    # falling-edge registers stay in the head, so that they start the chain
    set falling [lsearch -all -inline -index 4 $strip 1]
    set rising [lsort -real -decreasing -index 2 [lsearch -all -inline -index 4 $strip 0]]
    set strip [concat $falling $rising]
    set head_length [expr { $length / 2 }]
    set head [synchronizers_together [chain_part [lrange $strip 0 [expr { $head_length - 1 }]] rows $core_source 3]]
    set tail [chain_part [lrange $strip $head_length end] rows $core_source 1]
    set tail [synchronizers_together [end_on_core_clock $tail $core_source]]

    # pad into the head, head into the array
    set array_in [$array findITerm scan_in\[$chain\]]
    set pad_net [$array_in getNet]
    $array_in disconnect
    set head_net [stitch scan_chain${chain}_head $pad_net $head]
    if { [lindex $head end 3] != $core_source || [lindex $head end 4] } {
      set head_net [add_lockup scan_chain${chain}_array_lockup $head_net \
        [[[lindex $head end 0] findITerm CLK] getNet] {*}[lrange [lindex $head end] 1 2]]
    }
    $array_in connect $head_net

    # array into the tail, tail into the pad
    set array_out [$array findITerm scan_out\[$chain\]]
    set pad_net [$array_out getNet]
    $array_out disconnect
    set array_net [make_net scan_chain${chain}_array_out]
    $array_out connect $array_net
    set tail_net [stitch scan_chain${chain}_tail $array_net $tail]
    foreach iterm [$pad_net getITerms] {
      $iterm disconnect
      $iterm connect $tail_net
    }
    odb::dbNet_destroy $pad_net
    utl::info FLW 910 "scan chain $chain: [llength $head] registers ahead of the array, [llength $tail] after it"
  }
}
utl::info FLW 912 "scan: $count registers in $chain_count chains, $::lockup_count lockup latches"
