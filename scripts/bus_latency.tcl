source scripts/flat_design.tcl

# the arrival of the clock edge that launches from a register or SRAM output
proc launch_time {start} {
  foreach clock_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"] {
    set edges [[lindex [$clock_pin vertices] 0] out_edge_iterator]
    set active ""
    while { [$edges has_next] } {
      set edge [$edges next]
      if { [$edge role] eq "Reg Clk to Q" && [$edge to_pin] eq $start } {
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      }
    }
    $edges finish
    if { $active ne "" } {
      return [get_property $clock_pin arrival_max_$active]
    }
  }
  error "no clock pin launches [get_full_name $start]"
}

set input u_core/u_input
set fifo u_core/u_input/u_sample_fifo
set readout u_core/u_readout
set rows $array_path/g_row*.u_row
set segments [list \
  sample "pads to I capture" [get_ports rx_sample*] [get_pins $input/u_ddr_capture/in_phase*/D -filter "full_name !~ *aligned*"] \
  sample "pads to Q capture" [get_ports rx_sample*] [get_pins $input/u_ddr_capture/quadrature*/D -filter "full_name !~ *aligned*"] \
  sample "I capture to main tree" [get_pins $input/u_ddr_capture/in_phase*/CLK -filter "full_name !~ *aligned*"] \
    [get_pins $input/u_ddr_capture/in_phase_aligned*/D] \
  sample "Q capture to main tree" [get_pins $input/u_ddr_capture/quadrature*/CLK -filter "full_name !~ *aligned*"] \
    [get_pins $input/u_ddr_capture/quadrature_aligned*/D] \
  sample "main tree to FIFO entry" [get_pins [list $input/u_ddr_capture/in_phase_aligned*/CLK \
    $input/u_ddr_capture/quadrature_aligned*/CLK]] [get_pins $fifo/entry*/D] \
  sample "FIFO entry to read register" [get_pins $fifo/entry*/CLK] [get_pins $fifo/read_word*/D] \
  sample "write pointer to synchronizer" [get_pins $fifo/write_gray*/CLK] [get_pins $fifo/g_pointer_sync*/stage0*/D] \
  sample "synchronizer stages" [get_pins $fifo/g_pointer_sync*/stage0*/CLK] [get_pins $fifo/g_pointer_sync*/data_out*/D] \
  sample "synchronizer to read register" [get_pins $fifo/g_pointer_sync*/data_out*/CLK] \
    [get_pins [list $fifo/read_word*/D $fifo/read_valid*/D $fifo/read_count*/D]] \
  sample "read register to output register" [get_pins [list $fifo/read_word*/CLK $fifo/read_valid*/CLK]] \
    [get_pins [list $input/sample_word*/D $input/sample_valid*/D]] \
  sample "output register to array entry" [get_pins [list $input/sample_word*/CLK $input/sample_valid*/CLK]] \
    [get_pins $array_path/entry_*/D] \
  sample "array entry to trunk" [get_pins $array_path/entry_*/CLK] [get_pins $array_path/trunk_*/D] \
  sample "trunk to row registers" [get_pins $array_path/trunk_*/CLK] \
    [get_pins [list $rows/sample_bits*/D $rows/station_*/D]] \
  sample "trunk to control station" [get_pins $array_path/trunk_*/CLK] [get_pins $array_path/control_*/D] \
  readout "select to row mux" [get_pins $rows/select_*/CLK] [get_pins $rows/row_count*/D] \
  readout "row mux to column stage" [get_pins $rows/row_count*/CLK] [get_pins $array_path/group_count*/D] \
  readout "column stage to array output" [get_pins $array_path/group_count*/CLK] \
    [get_pins $array_path/count_value*/D] \
  readout "array output to readout input" \
    [get_pins [list $array_path/count_value*/CLK $array_path/u_sequencer/count_*/CLK \
      $array_path/u_sequencer/dump_*/CLK $array_path/u_sequencer/readout_start*/CLK]] \
    [get_pins [list $readout/value_in*/D $readout/index_in*/D $readout/valid_in*/D $readout/flags_in*/D \
      $readout/start_in*/D $readout/loaded_in*/D]] \
  readout "readout input to SRAM read port" [get_pins $readout/*/CLK] [get_pins $readout/u_bank*/u_macro/A_*] \
  readout "readout input to aligned count" \
    [get_pins [list $readout/value_in*/CLK $readout/index_in*/CLK $readout/valid_in*/CLK]] \
    [get_pins $readout/align_*/D] \
  readout "SRAM read to read data capture" [get_pins $readout/u_bank*/u_macro/A_CLK] \
    [get_pins $readout/bank_read_data*/D] \
  readout "read data capture to sum register" \
    [get_pins [list $readout/bank_read_data*/CLK $readout/align_value*/CLK]] [get_pins $readout/write_data*/D] \
  readout "sum register to SRAM write port" \
    [get_pins [list $readout/write_data*/CLK $readout/write_address*/CLK $readout/write_valid*/CLK]] \
    [get_pins $readout/u_bank*/u_macro/B_*]]

# The delay runs from the launching clock pin (or the port's arrival) to the capture pin, so it holds
# the clock-to-output delay and the wires, and not the clocks' insertion.
set pins_file [open $flat_dir/bus_pins.tsv w]
set lines [list "Bus latencies, $corner corner" [describe_inputs scripts/bus_latency.tcl] ""]
lappend lines [format "%-8s %-34s %5s %9s %9s  %s" bus segment ends "delay ns" "slack ns" "worst path"]
set broken {}
foreach {bus segment from to} $segments {
  if { [llength $from] == 0 || [llength $to] == 0 } {
    error "segment '$segment' matches no pins"
  }
  set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 100000]
  if { [llength $paths] == 0 } {
    error "no paths in segment '$segment'"
  }
  # Pin arrivals are read only after the last use of the paths, since they may update the timing
  # and free them.
  set found {}
  foreach path $paths {
    set points [get_property $path points]
    lappend found [list [get_property $path slack] [get_property [lindex $points 0] pin] \
      [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival] \
      "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]" \
      [lmap point $points { get_full_name [get_property $point pin] }]]
  }
  set worst_slack ""
  set worst_delay 0
  foreach item $found {
    lassign $item slack start start_time end_time path_name pin_names
    if { ![$start is_top_level_port] } {
      set start_time [launch_time $start]
    }
    set worst_delay [expr { max($worst_delay, $end_time - $start_time) }]
    if { $worst_slack eq "" || $slack < $worst_slack } {
      set worst_slack $slack
      set worst_path $path_name
    }
    foreach pin_name $pin_names {
      puts $pins_file "$segment\t$pin_name"
    }
  }
  lappend lines [format "%-8s %-34s %5d %9.3f %9.3f  %s" $bus $segment [llength $paths] $worst_delay \
    $worst_slack $worst_path]
  if { $worst_slack < 0 } {
    lappend broken "$segment [format %.3f $worst_slack] ns"
  }
}
close $pins_file

set report [open $flat_dir/bus_timing.rpt w]
puts $report [join $lines \n]
close $report

if { [llength $broken] > 0 } {
  puts "FAIL: bus setup at the $corner corner: [join $broken {, }]"
  exit 1
}
puts "bus latencies at the $corner corner: [expr { [llength $segments] / 4 }] segments timed"
