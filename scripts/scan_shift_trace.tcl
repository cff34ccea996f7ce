set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set top_netlist $::env(SCAN_SHIFT_TOP)
set array_netlist $::env(SCAN_SHIFT_ARRAY)
set lengths_file $::env(SCAN_SHIFT_LENGTHS)
set chain_count 4

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_verilog $array_netlist
read_verilog $top_netlist
link_design frieze_corr

# shift mode
create_clock -name core_clk -period 40 [get_ports core_clk]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]

set edge [dict create]
foreach register [all_registers -rise_clock core_clk -edge_triggered -cells] {
  dict set edge [get_full_name $register] rise
}
foreach register [all_registers -fall_clock core_clk -edge_triggered -cells] {
  dict set edge [get_full_name $register] fall
}
set scan_registers {}
foreach register [all_registers -edge_triggered -cells] {
  if { [$register find_pin SCD] != "NULL" } {
    lappend scan_registers [get_full_name $register]
  }
}

proc fail { message } {
  puts "FAIL $message"
  exit 1
}

proc driver { pin } {
  set net [$pin net]
  if { $net == "NULL" } {
    fail "[get_full_name $pin] is not connected"
  }
  set drivers [sta::net_driver_pins $net]
  if { [llength $drivers] != 1 } {
    fail "[get_full_name $pin] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc pad_instance { port_name } {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $port_name]] {
    if { [regexp {^sg13g2_IOPad} [get_name [[$pin instance] cell]]] } {
      return [$pin instance]
    }
  }
  fail "no pad on $port_name"
}

# chains from scan_out back to scan_in
set array [get_cells -quiet -filter "ref_name == corr_array" *]
if { [llength $array] != 1 } {
  fail "[llength $array] corr_array instances in $top_netlist"
}
set on_chain [dict create]
set lengths {}
set parities {}
set top_parts {}
set array_parts {}
puts [format "%-6s %10s %6s %6s %6s %8s %8s %9s %7s" chain registers head array tail falling lockups inverters length]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set registers {}
  set lockups 0
  set inverters 0
  set pin [[pad_instance scan_out\[$chain\]] find_pin c2p]
  while { 1 } {
    set source [driver $pin]
    set inst [$source instance]
    set name [get_full_name $inst]
    set cell [get_name [$inst cell]]
    if { [regexp {^sg13g2_(buf|dlygate)} $cell] } {
      set pin [$inst find_pin A]
    } elseif { [regexp {^sg13g2_inv_} $cell] } {
      incr inverters
      set pin [$inst find_pin A]
    } elseif { [regexp {^sg13g2_dllrq_} $cell] } {
      incr lockups
      set pin [$inst find_pin D]
    } elseif { [regexp {^sg13g2_sdfrbp} $cell] && [get_name [$source port]] == "Q" } {
      if { [dict exists $on_chain $name] } {
        fail "chain $chain: $name is already on chain [dict get $on_chain $name]"
      }
      if { ![dict exists $edge $name] } {
        fail "chain $chain: $name is not clocked by core_clk in shift mode"
      }
      dict set on_chain $name $chain
      set registers [linsert $registers 0 [list $name [dict get $edge $name] \
        [expr { [sta::Instance_parent $inst] == $array }]]]
      set pin [$inst find_pin SCD]
    } elseif { [regexp {^sg13g2_IOPadIn} $cell] } {
      set pad_net [get_full_name [[$inst find_pin pad] net]]
      if { $pad_net != "scan_in\[$chain\]" } {
        fail "chain $chain starts at pad $name on $pad_net instead of scan_in\[$chain\]"
      }
      break
    } else {
      fail "chain $chain: shift data reaches [get_full_name $pin] from [get_full_name $source] ($cell)"
    }
  }

  # head, array and tail in order from the scan_in pad
  set parts [lmap register $registers { lindex $register 2 }]
  set head [lsearch -exact $parts 1]
  set tail [lsearch -exact -start [expr { max($head, 0) }] $parts 0]
  if { $head < 0 || $tail < 0 || [lsearch -exact -start $tail $parts 1] >= 0 } {
    fail "chain $chain does not pass once through the array"
  }

  # Time runs in half cycles from a rising edge of core_clk, after which scan_in is set. A register
  # takes the data at its first edge after the one that launched it, so a falling register behind
  # a rising one, or the pad, costs half a cycle.
  set time 0
  set falling 0
  foreach register $registers {
    if { [lindex $register 1] == "rise" } {
      set time [expr { $time / 2 * 2 + 2 }]
    } else {
      set time [expr { ($time + 1) / 2 * 2 + 1 }]
      incr falling
    }
  }
  set length [expr { ($time + 1) / 2 }]
  lappend lengths $length
  lappend top_parts [expr { [llength $registers] - ($tail - $head) }]
  lappend array_parts [expr { $tail - $head }]
  lappend parities [expr { $inverters % 2 }]
  puts [format "%-6d %10d %6d %6d %6d %8d %8d %9d %7d" $chain [llength $registers] $head \
    [expr { $tail - $head }] [expr { [llength $registers] - $tail }] $falling $lockups $inverters $length]
}

set missing {}
foreach name $scan_registers {
  if { ![dict exists $on_chain $name] } {
    lappend missing $name
  }
}
if { [llength $missing] > 0 } {
  fail "[llength $missing] of [llength $scan_registers] scan registers are on no chain, e.g. [lindex $missing 0]"
}
puts "scan registers: [llength $scan_registers], all on a chain"

# balance: the stitcher splits each level's registers evenly, so each level's parts differ by one at most
foreach {level parts} [list top $top_parts array $array_parts] {
  set spread [expr { [tcl::mathfunc::max {*}$parts] - [tcl::mathfunc::min {*}$parts] }]
  if { $spread > 1 } {
    fail "chains unbalanced: $level parts of [join $parts {, }] registers"
  }
}
puts "balanced: top parts [join $top_parts {, }], array parts [join $array_parts {, }]"

set out [open $lengths_file w]
puts $out "+lengths=[join $lengths ,] +inverted=[join $parities ,]"
close $out
