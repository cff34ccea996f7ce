# buffers and delay cells between each rx_sample pad and its registers
read_db $::env(PAD_PATH_ODB)
set block [ord::get_db_block]
set total 0
set registers 0
foreach pad [lsort -dictionary [lmap inst [$block getInsts] { expr { [regexp {^u_pad_rx_sample_[0-9]+$} [$inst getName]] ? [$inst getName] : [continue] } }]] {
  set cells 0
  set queue [list [[[$block findInst $pad] findITerm p2c] getNet]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$inst getMaster] isSequential] } {
        incr registers
        continue
      }
      incr cells
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  incr total $cells
}
if { $registers == 0 } {
  utl::error FLW 950 "pad paths: no register found behind the rx_sample pads"
}
utl::info FLW 951 "pad paths: $total buffers and delay cells between the 16 rx_sample pads and their $registers registers"
