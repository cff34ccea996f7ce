# Every rx_clk port register sits beside its pad: I and Q of each rx_sample pad and the three
# fe_ctrl drivers. They are fixed before global placement, so that their short capture tree and
# the pad paths stay a few microns long whatever placement does with the rest of the input unit.
set block [ord::get_db_block]

# the row segment at the west end of the core that holds y
proc row_at { block y } {
  set x [expr { [[$block getCoreArea] xMin] + [ord::microns_to_dbu 1] }]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x && $x < [$box xMax] } {
      return $row
    }
  }
  utl::error FLW 930 "pad registers: no row at y [ord::dbu_to_microns $y]"
}

proc place_beside { block register row } {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set x [expr { [$box xMin] + 2 * $site_width }]
  $register setOrient [$row getOrient]
  $register setLocation $x [$box yMin]
  $register setPlacementStatus FIRM
}

proc pad_middle { pad } {
  set box [$pad getBBox]
  return [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

set placed 0

# rx_sample: the two registers on each pad's output, one row above the other
foreach pad [$block getInsts] {
  if { ![regexp {^u_pad_rx_sample_[0-9]+$} [$pad getName]] } {
    continue
  }
  set row [row_at $block [pad_middle $pad]]
  set below [row_at $block [expr { [[$row getBBox] yMin] - 1 }]]
  set registers {}
  foreach iterm [[[$pad findITerm p2c] getNet] getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getInst] findITerm SCD] != "NULL" } {
      lappend registers [$iterm getInst]
    }
  }
  if { [llength $registers] != 2 } {
    utl::error FLW 931 "pad registers: [$pad getName] drives [llength $registers] registers, not 2"
  }
  foreach register [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $registers] \
    target [list $row $below] {
    place_beside $block $register $target
    incr placed
  }
}

# fe_ctrl: the register that drives each output pad
foreach pad [$block getInsts] {
  if { ![regexp {^u_pad_fe_ctrl_[0-9]+$} [$pad getName]] } {
    continue
  }
  set driver NULL
  foreach iterm [[[$pad findITerm c2p] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "NULL" || [$driver findITerm SCD] == "NULL" } {
    utl::error FLW 932 "pad registers: [$pad getName] is not driven by a register"
  }
  place_beside $block $driver [row_at $block [pad_middle $pad]]
  incr placed
}

if { $placed != 35 } {
  utl::error FLW 933 "pad registers: $placed placed, 35 expected"
}
utl::info FLW 934 "pad registers: $placed fixed beside their pads"
