if { ![info exists ::env(FLAT_DIR)] } {
  error "FLAT_DIR is not set: run scripts/flat_timing.sh"
}
set flat_dir $::env(FLAT_DIR)
foreach file [list $flat_dir/top/6_final.odb $flat_dir/block/6_final.odb $flat_dir/bus_pins.tsv \
    $flat_dir/bus_timing.rpt] {
  if { ![file readable $file] } {
    error "missing input $file"
  }
}

proc read_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}
set top_block [read_block $flat_dir/top/6_final.odb]
set array_block [read_block $flat_dir/block/6_final.odb]
set microns [[[$top_block getDataBase] getTech] getDbUnitsPerMicron]

set array_insts {}
foreach inst [$top_block getInsts] {
  if { [[$inst getMaster] getName] eq "corr_array" } {
    lappend array_insts $inst
  }
}
if { [llength $array_insts] != 1 } {
  error "[llength $array_insts] instances of corr_array in the top database, one expected"
}
set array_path [[lindex $array_insts 0] getName]

# the net of a timing pin name in the database of its level; instance names keep their brackets escaped
proc pin_net {block name} {
  set slash [string last / $name]
  if { $slash < 0 } {
    set bterm [$block findBTerm $name]
    if { $bterm eq "NULL" } {
      error "no port $name in [$block getName]"
    }
    return [$bterm getNet]
  }
  set inst_name [string range $name 0 [expr { $slash - 1 }]]
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if { $inst eq "NULL" } {
    set inst [$block findInst $inst_name]
  }
  if { $inst eq "NULL" } {
    error "no instance $inst_name in [$block getName]"
  }
  set iterm [$inst findITerm [string range $name [expr { $slash + 1 }] end]]
  if { $iterm eq "NULL" } {
    error "no pin $name in [$block getName]"
  }
  return [$iterm getNet]
}

# {layer dbu}: the routed length on each layer, from the wire's paths; vias only change the layer
proc wire_lengths {wire} {
  set lengths {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while { [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
    if { $opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE] } {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif { $opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA] } {
      set layer [[$decoder getLayer] getName]
    } elseif { $opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT] } {
      set point [$decoder getPoint]
      if { $previous ne "" } {
        dict incr lengths $layer [expr { abs([lindex $point 0] - [lindex $previous 0]) \
          + abs([lindex $point 1] - [lindex $previous 1]) }]
      }
      set previous $point
    }
  }
  return $lengths
}

# nets of each segment, once each, at the level that holds them
set segments {}
set pins_file [open $flat_dir/bus_pins.tsv]
while { [gets $pins_file line] >= 0 } {
  lassign [split $line \t] segment pin_name
  if { [string first $array_path/ $pin_name] == 0 } {
    set net [pin_net $array_block [string range $pin_name [string length $array_path/] end]]
  } else {
    set net [pin_net $top_block $pin_name]
  }
  if { $net ne "NULL" } {
    dict set segments $segment $net 1
  }
}
close $pins_file
if { [dict size $segments] == 0 } {
  error "no bus nets in $flat_dir/bus_pins.tsv"
}

set routing_layers {}
foreach layer [[[$top_block getDataBase] getTech] getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    lappend routing_layers [$layer getName]
  }
}
set lengths {}
dict for {segment nets} $segments {
  foreach net [dict keys $nets] {
    if { [$net getWire] eq "NULL" } {
      # the bond connection of a port to its pad has no wire
      if { [llength [$net getBTerms]] > 0 } {
        continue
      }
      error "net [$net getName] of segment '$segment' is not routed"
    }
    dict for {layer length} [wire_lengths [$net getWire]] {
      if { [dict exists $lengths $segment $layer] } {
        incr length [dict get $lengths $segment $layer]
      }
      dict set lengths $segment $layer $length
    }
  }
}
set used [lmap layer $routing_layers {
  set found 0
  dict for {segment by_layer} $lengths { if { [dict exists $by_layer $layer] } { set found 1 } }
  if { !$found } continue
  set layer
}]

set timing [open $flat_dir/bus_timing.rpt]
set lines [split [string trimright [read $timing] \n] \n]
close $timing
lappend lines "" "layers: scripts/bus_layers.tcl, routed length of the nets on the worst path to each endpoint" \
  "(um, both levels, from the wires of $flat_dir/top/6_final.odb and $flat_dir/block/6_final.odb)" ""
set heading [format "%-34s %5s" segment nets]
foreach layer $used {
  append heading [format " %9s" $layer]
}
lappend lines $heading
dict for {segment nets} $segments {
  set row [format "%-34s %5d" $segment [dict size $nets]]
  foreach layer $used {
    set length 0
    if { [dict exists $lengths $segment $layer] } {
      set length [dict get $lengths $segment $layer]
    }
    append row [format " %9.1f" [expr { double($length) / $microns }]]
  }
  lappend lines $row
}

set report [open runs/bus_latency.rpt w]
puts $report [join $lines \n]
close $report
puts "bus layers: [dict size $segments] segments"
