source scripts/flat_design.tcl

proc active_edge {pin} {
  set active ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while { [$edges has_next] } {
    set edge [$edges next]
    if { [$edge role] eq "Reg Clk to Q" } {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# {clock {min ns max ns}}: the early and late insertion of the active edge, from each clock's own edge
proc insertion {pin edge} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach min_max {min max} {
    set paths [$vertex path_iterator $edge $min_max]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark] } {
        continue
      }
      set source_edge [expr { $mark eq "^" ? "rise" : "fall" }]
      set time [sta::time_sta_ui [expr { [$path arrival] - [[sta::find_clock $clock] time $source_edge] }]]
      if { [dict exists $found $clock $min_max] } {
        set time [tcl::mathfunc::$min_max $time [dict get $found $clock $min_max]]
      }
      dict set found $clock $min_max $time
    }
    $paths finish
  }
  return $found
}

proc mean {values} {
  expr { [tcl::mathop::+ {*}$values] / [llength $values] }
}

proc stats_row {label values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  format "%-30s %6d %8.3f %8.3f %8.3f %8.3f" $label [llength $values] $low $high [mean $values] \
    [expr { $high - $low }]
}

proc instance_of {pin_name} {
  string range $pin_name 0 [expr { [string last / $pin_name] - 1 }]
}

# arrivals at every register and SRAM clock pin, after a full timing update
sta::worst_slack_cmd max
set table [open $flat_dir/clock_arrivals_$corner.tsv w]
puts $table "pin\tclock\tearly ns\tlate ns"
set late {}
set clock_pin_of {}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set edge [active_edge $pin]
  if { $edge eq "" } {
    error "no clock-to-output arc at $name"
  }
  dict set clock_pin_of [instance_of $name] $name
  set times [insertion $pin $edge]
  if { [dict size $times] == 0 } {
    incr unclocked
    continue
  }
  if { [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]] } {
    set kind sram
  } elseif { [string first $array_path/ $name] == 0 } {
    set kind array
  } else {
    set kind top
  }
  dict for {clock time} $times {
    puts $table "$name\t$clock\t[format %.3f [dict get $time min]]\t[format %.3f [dict get $time max]]"
    dict set late $clock $kind $name [dict get $time max]
    dict set late_of $name [dict get $time max]
    dict set early_of $name [dict get $time min]
  }
}
close $table

set lines [list "Clock arrivals, $corner corner" [describe_inputs scripts/clock_arrivals.tcl]]
lappend lines "Insertion is the late arrival of the active edge, derated, less the clock's own edge," \
  "and skew is the spread of the late arrivals. [dict size $late_of] clock pins, $unclocked unclocked." \
  "Each pin's early and late arrival is in $flat_dir/clock_arrivals_$corner.tsv."

lappend lines "" "clock     sinks                           pins   min ns   max ns  mean ns  skew ns"
set names {top "top registers" array "array registers" sram "SRAM clock pins"}
foreach clock [lsort [dict keys $late]] {
  set all {}
  set registers {}
  dict for {kind label} $names {
    if { ![dict exists $late $clock $kind] } {
      continue
    }
    set values [dict values [dict get $late $clock $kind]]
    lappend all {*}$values
    if { $kind ne "sram" } {
      lappend registers {*}$values
    }
    lappend lines "[format %-9s $clock] [stats_row $label $values]"
  }
  if { [dict exists $late $clock array] } {
    lappend lines "[format %-9s $clock] [stats_row "registers of both levels" $registers]"
  }
  lappend lines "[format %-9s $clock] [stats_row "all, global skew" $all]"
}
foreach clock {core_clk rx_clk ul_clk} {
  if { ![dict exists $late $clock] } {
    error "$clock reaches no register"
  }
}
if { ![dict exists $late core_clk array] } {
  error "core_clk reaches no array register"
}

# registers on either side of the array's boundary, from the timed data paths through its pins
set array_inputs [get_pins -of_objects $array_cells -filter "direction == input"]
set array_outputs [get_pins -of_objects $array_cells -filter "direction == output"]
lappend lines "" "boundary registers, core_clk      pins   min ns   max ns  mean ns  skew ns"
set pair_lines {}
foreach {direction pins launch_side capture_side} [list "top to array" $array_inputs top array \
    "array to top" $array_outputs array top] {
  set paths [find_timing_paths -path_delay max -through $pins -path_group core_clk \
    -group_path_count 100000 -endpoint_path_count 1]
  set launch {}
  set capture {}
  set skews {}
  foreach path $paths {
    set end_pin [get_property $path endpoint]
    if { [get_property $end_pin lib_pin_name] ne "D" } {
      continue
    }
    set launch_pin [dict get $clock_pin_of [instance_of [get_full_name [get_property $path startpoint]]]]
    set capture_pin [dict get $clock_pin_of [instance_of [get_full_name $end_pin]]]
    dict set launch $launch_pin [dict get $late_of $launch_pin]
    dict set capture $capture_pin [dict get $late_of $capture_pin]
    lappend skews [expr { [dict get $late_of $capture_pin] - [dict get $late_of $launch_pin] }]
  }
  if { [llength $skews] == 0 } {
    error "no data paths $direction"
  }
  lappend lines [stats_row "$direction, $launch_side launch" [dict values $launch]]
  lappend lines [stats_row "$direction, $capture_side capture" [dict values $capture]]
  lappend pair_lines [format "%-30s %6d %8.3f %8.3f %8.3f" $direction [llength $skews] \
    [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] [mean $skews]]
}
lappend lines "" "capture less launch, per path   paths   min ns   max ns  mean ns" {*}$pair_lines

# each SRAM's clock against the registers that capture its output
lappend lines "" "Margin is the capture register's late arrival less the SRAM's, and the OCV margin its early" \
  "arrival less the SRAM's late one." \
  "" "SRAM clock pin                                          insertion ns  capture registers  earliest ns  margin ns  OCV ns"
set broken {}
set sram_read {}
foreach pin_name [lsort [dict keys [dict get $late core_clk sram]]] {
  set sram_time [dict get $late_of $pin_name]
  set captures {}
  set early_captures {}
  foreach path [find_timing_paths -path_delay max -from [get_pins $pin_name] -group_path_count 100000] {
    set end_pin [get_property $path endpoint]
    if { [get_property $end_pin lib_pin_name] ne "D" } {
      continue
    }
    set capture_pin [dict get $clock_pin_of [instance_of [get_full_name $end_pin]]]
    dict set captures $capture_pin [dict get $late_of $capture_pin]
    dict set early_captures $capture_pin [dict get $early_of $capture_pin]
  }
  if { [dict size $captures] == 0 } {
    lappend lines [format "%-55s %12.3f  %17s" $pin_name $sram_time "none, write only"]
    continue
  }
  dict set sram_read [instance_of $pin_name] 1
  set earliest [tcl::mathfunc::min {*}[dict values $captures]]
  set margin [expr { $earliest - $sram_time }]
  set ocv_margin [expr { [tcl::mathfunc::min {*}[dict values $early_captures]] - $sram_time }]
  lappend lines [format "%-55s %12.3f  %17d  %11.3f  %9.3f  %6.3f" $pin_name $sram_time [dict size $captures] \
    $earliest $margin $ocv_margin]
  if { $margin < 0 } {
    lappend broken "$pin_name [format %.3f $margin] ns"
  }
}
set srams [lsort -unique [lmap pin_name [dict keys [dict get $late core_clk sram]] { instance_of $pin_name }]]
foreach sram $srams {
  if { ![dict exists $sram_read $sram] } {
    error "no register captures the output of $sram"
  }
}

set report [open $flat_dir/clock_arrivals_$corner.rpt w]
puts $report [join $lines \n]
puts $report ""
close $report

if { [llength $broken] > 0 } {
  puts "FAIL: SRAM clock after its capture register at the $corner corner: [join $broken {, }]"
  exit 1
}
puts "clock arrivals at the $corner corner: [llength $srams] SRAMs clocked ahead of their capture registers"
