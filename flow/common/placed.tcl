# repair buffers added after the grid join the supplies; global_connect passes over dont_touch
# cells (the forwarded clock's buffer and delay cell), so those are released for it
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] } {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

# timing and size at each corner, for runs/; later stages name themselves and their parasitics
if { ![info exists summary_stage] } {
  set summary_stage placed
  set summary_parasitics -placement
}
set report [open $::env(REPORTS_DIR)/${summary_stage}_summary.rpt w]
estimate_parasitics $summary_parasitics

proc worst_slack { corner delay } {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return $worst
}

foreach corner $::env(CORNERS) {
  set setup [worst_slack $corner max]
  set hold [worst_slack $corner min]
  puts $report [format "%-6s setup_wns %8.3f  hold_wns %8.3f" $corner $setup $hold]
}
puts $report [format "setup_tns %10.3f" [sta::total_negative_slack_cmd max]]

set logic 0
set buffers 0
set registers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" } {
    continue
  }
  set name [$master getName]
  if { [regexp {^sg13g2_(buf|dlygate|tie|fill|decap|antenna)} $name] } {
    incr buffers
  } else {
    incr logic
  }
  if { [regexp {^sg13g2_s?df} $name] } {
    incr registers
  }
}
puts $report "logic_cells $logic registers $registers buffers_ties $buffers"
close $report

report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 \
  > $::env(REPORTS_DIR)/${summary_stage}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $::env(REPORTS_DIR)/${summary_stage}_hold.rpt
