# A tree buffer that the builder left with more than eight loads, the cells' fanout limit, gets a
# twin on the same input net that takes the half of its loads on the far side.
proc split_clock_fanout { } {
  set block [ord::get_db_block]
  set split 1
  while { $split } {
    set split 0
    foreach net [$block getNets] {
      if { [$net getSigType] != "CLOCK" } {
        continue
      }
      set driver NULL
      set loads {}
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        } else {
          lassign [[$iterm getInst] getLocation] x y
          lappend loads [list $iterm $x $y]
        }
      }
      if { [llength $loads] <= 8 || $driver == "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
        continue
      }
      set xs [lmap load $loads { lindex $load 1 }]
      set ys [lmap load $loads { lindex $load 2 }]
      set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
      set far [lrange [lsort -integer -index $axis $loads] [expr { [llength $loads] / 2 }] end]
      set twin [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
      set twin_net [odb::dbNet_create $block [$net getName]_split]
      $twin_net setSigType CLOCK
      [$twin findITerm A] connect [[$driver findITerm A] getNet]
      [$twin findITerm X] connect $twin_net
      set x 0
      set y 0
      foreach load $far {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $twin_net
        incr x [lindex $load 1]
        incr y [lindex $load 2]
      }
      $twin setLocation [expr { $x / [llength $far] }] [expr { $y / [llength $far] }]
      $twin setPlacementStatus PLACED
      utl::info FLW 920 "[$net getName]: [llength $far] of [llength $loads] loads moved to [$twin getName]"
      set split 1
    }
  }
}
split_clock_fanout

# timing repair on the built tree: the SDC is read again so that port budgets count from the
# registers' mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

set summary_stage cts
set summary_parasitics -placement
source [file join [file dirname [info script]] placed.tcl]
report_clock_skew
