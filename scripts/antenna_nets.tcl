# pins and check_antennas' ratios of each net in ANTENNA_NETS
read_db $::env(ANTENNA_ODB)
set block [ord::get_db_block]
foreach name $::env(ANTENNA_NETS) {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    error "antenna_nets: no net $name in $::env(ANTENNA_ODB)"
  }
  puts "=== $name"
  foreach iterm [$net getITerms] {
    puts "  [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]"
  }
  check_antennas -net $name -verbose
}
