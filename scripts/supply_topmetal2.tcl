# The TopMetal2 wires of a database's supply nets, one box "x0 y0 x1 y1" in um per line, for
# scripts/topmetal2_rules.py: the supply grid's share of the kit's TM2.bR, checked before routing.
# Env: SUPPLY_ODB (the database), SUPPLY_BOXES (the list written).
read_db $::env(SUPPLY_ODB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set out [open $::env(SUPPLY_BOXES) w]
set count 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND" } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2" } {
        continue
      }
      puts $out [format "%.3f %.3f %.3f %.3f" [expr { [$wire xMin] / $dbu }] [expr { [$wire yMin] / $dbu }] \
        [expr { [$wire xMax] / $dbu }] [expr { [$wire yMax] / $dbu }]]
      incr count
    }
  }
}
close $out
if { $count == 0 } {
  puts "FAIL: no TopMetal2 supply wire in $::env(SUPPLY_ODB)"
  exit 1
}
puts "$count TopMetal2 supply wires of $::env(SUPPLY_ODB) in $::env(SUPPLY_BOXES)"
