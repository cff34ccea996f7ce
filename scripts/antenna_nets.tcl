# Prints the pins and check_antennas' per-layer ratios for the nets named in ANTENNA_NETS.
# Usage: ANTENNA_ODB=DB ANTENNA_NETS="net ..." openroad -no_init -exit scripts/antenna_nets.tcl
# A name that the database does not hold stops the script with an error.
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
