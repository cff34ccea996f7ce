source scripts/flat_design.tcl

proc ns {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

proc path_line {path} {
  format "%8.3f  %-12s %-14s %s -> %s" [get_property $path slack] [$path check_role] \
    [get_name [$path target_clk]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

# the worst paths of one section, one per endpoint, which may not be empty
proc section {title count args} {
  set paths [find_timing_paths {*}$args -group_path_count $count -sort_by_slack]
  if { [llength $paths] == 0 } {
    error "no paths for '$title'"
  }
  set lines [list "" $title "   slack  check        clock          startpoint -> endpoint"]
  foreach path [lrange $paths 0 [expr {$count - 1}]] {
    lappend lines [path_line $path]
  }
  return $lines
}

set lines [list "Flat timing, $corner corner" [describe_inputs scripts/flat_timing.tcl]]

# totals
set setup_worst [sta::worst_slack_cmd max]
set hold_worst [sta::worst_slack_cmd min]
lappend lines "" "check   worst ns  TNS ns    failing endpoints"
foreach {check min_max worst} [list setup max $setup_worst hold min $hold_worst] {
  set failing [llength [find_timing_paths -path_delay $min_max -slack_max 0 -group_path_count 100000]]
  lappend lines [format "%-7s %-9s %-9s %d" $check [ns $worst] [ns [sta::total_negative_slack_cmd $min_max]] $failing]
}

# path groups
lappend lines "" "group          setup ns  hold ns"
set expected [dict create core_clk {max min} rx_clk {max min} ul_clk {max min} dl_clk {max min} \
  asynchronous {max min} {path delay} max]
dict for {group checks} $expected {
  set row [format "%-14s" $group]
  foreach min_max {max min} {
    if { $min_max ni $checks } {
      append row [format " %-9s" n/a]
      continue
    }
    if { ![sta::is_path_group_name $group] } {
      error "no path group $group"
    }
    set paths [find_timing_paths -path_delay $min_max -path_group [list $group] -group_path_count 1]
    if { [llength $paths] == 0 } {
      error "path group $group has no $min_max paths"
    }
    append row [format " %-9.3f" [get_property [lindex $paths 0] slack]]
  }
  lappend lines $row
}

lappend lines {*}[section "worst setup paths" 5 -path_delay max]
lappend lines {*}[section "worst hold paths" 5 -path_delay min]

# across the array's boundary: data, then the reset into the array
set array_inputs [get_pins -of_objects $array_cells -filter "direction == input"]
set array_outputs [get_pins -of_objects $array_cells -filter "direction == output"]
foreach {direction pins} [list "top to array" $array_inputs "array to top" $array_outputs] {
  foreach {check min_max} {setup max hold min} {
    lappend lines {*}[section "$direction, $check" 3 -path_delay $min_max -through $pins -path_group core_clk]
  }
}
foreach {check min_max} {recovery max removal min} {
  lappend lines {*}[section "top to array, $check" 1 -path_delay $min_max -through $array_inputs \
    -path_group asynchronous]
}

# the worst of each check in full
foreach min_max {max min} {
  set worst [lindex [find_timing_paths -path_delay $min_max -group_path_count 1 -sort_by_slack] 0]
  sta::redirect_string_begin
  report_checks -path_delay $min_max -to [get_property $worst endpoint] -format full -digits 3
  set text [sta::redirect_string_end]
  if { ![string match "*slack*" $text] } {
    error "no full report of the worst $min_max path"
  }
  lappend lines "" {*}[split [string trim $text \n] \n]
}

set report [open runs/flat_timing_$corner.rpt w]
puts $report [join $lines \n]
close $report

set broken {}
if { [sta::time_sta_ui $setup_worst] < 0 } {
  lappend broken "setup [ns $setup_worst] ns"
}
if { [sta::time_sta_ui $hold_worst] < 0 } {
  lappend broken "hold [ns $hold_worst] ns"
}
if { [llength $broken] > 0 } {
  puts "FAIL: flat timing at the $corner corner: [join $broken {, }]"
  exit 1
}
puts "flat timing at the $corner corner: setup [ns $setup_worst] ns, hold [ns $hold_worst] ns"
