# pad ring: 68 pads at a 90 um pitch, 10 um of I/O filler between neighbours

# supplies of the pads themselves
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# rows of I/O sites inside the seal ring and the bond pads
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset 140

# pad order along each edge, south to north and west to east
set pad_order(IO_WEST) {
  fe_ctrl[0] fe_ctrl[1] fe_ctrl[2] IOVSS VSS
  rx_sample[0] rx_sample[1] rx_sample[2] rx_sample[3] rx_sample[4] rx_sample[5] rx_sample[6] rx_sample[7]
  rx_clk
  rx_sample[8] rx_sample[9] rx_sample[10] rx_sample[11] rx_sample[12] rx_sample[13] rx_sample[14] rx_sample[15]
  VDD IOVDD
}
set pad_order(IO_EAST) {
  VSS IOVSS ul_data[0] ul_data[1] ul_clk ul_valid ul_data[2] ul_data[3]
  dl_data[0] dl_data[1] dl_data[2] dl_data[3] dl_clk dl_valid dl_data[4] dl_data[5] dl_data[6] dl_data[7]
  IOVDD VDD
}
set pad_order(IO_NORTH) {VDD VSS scan_in[0] scan_in[1] IOVDD core_clk rst_n IOVSS scan_in[2] scan_in[3] VSS VDD}
set pad_order(IO_SOUTH) {VDD VSS scan_out[0] scan_out[1] IOVDD scan_en test_mode IOVSS scan_out[2] scan_out[3] VSS VDD}

# signal pads are found through the port on their pad pin, supply pads by master and by the edge
# that their name gives (u_pad_vss_west0), in name order
set block [ord::get_db_block]
set supply_master(VDD) sg13g2_IOPadVdd
set supply_master(VSS) sg13g2_IOPadVss
set supply_master(IOVDD) sg13g2_IOPadIOVdd
set supply_master(IOVSS) sg13g2_IOPadIOVss
foreach supply {VDD VSS IOVDD IOVSS} {
  foreach row {IO_WEST IO_EAST IO_NORTH IO_SOUTH} {
    set edge [string tolower [string range $row 3 end]]
    set names {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] == $supply_master($supply) && [string match *_${edge}* [$inst getName]] } {
        lappend names [$inst getName]
      }
    }
    set supply_pads($supply,$row) [lsort -dictionary $names]
  }
}

proc pad_of_port { block port } {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 901 "pad ring: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[$iterm getMTerm] getName] == "pad" } {
      return [[$iterm getInst] getName]
    }
  }
  utl::error FLW 902 "pad ring: port $port reaches no pad"
}

# pad lower edges: the west column fills its edge, the others are centred on theirs
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set pitch 90.0
set pads {}
set pad_width 80.0
foreach row {IO_WEST IO_EAST IO_NORTH IO_SOUTH} {
  set count [llength $pad_order($row)]
  if { $row == "IO_WEST" || $row == "IO_EAST" } {
    set start [expr { ($die_height - $count * $pitch + $pitch - $pad_width) / 2.0 }]
  } else {
    set start [expr { ($die_width - $count * $pitch + $pitch - $pad_width) / 2.0 }]
  }
  set index 0
  foreach name $pad_order($row) {
    if { [info exists supply_pads($name,$row)] } {
      if { [llength $supply_pads($name,$row)] == 0 } {
        utl::error FLW 903 "pad ring: no $name pad left for [string tolower $row]"
      }
      set pad [lindex $supply_pads($name,$row) 0]
      set supply_pads($name,$row) [lrange $supply_pads($name,$row) 1 end]
    } else {
      set pad [pad_of_port $block $name]
    }
    place_pad -row $row -location [expr { $start + $index * $pitch }] $pad
    lappend pads $pad
    incr index
  }
}

foreach key [array names supply_pads] {
  if { [llength $supply_pads($key)] > 0 } {
    utl::error FLW 904 "pad ring: unplaced supply pads $supply_pads($key)"
  }
}

# corners, filler, bond pads
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 \
    sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $pads
remove_io_rows
