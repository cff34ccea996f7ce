read_db $::env(VIEW_ODB)

# Filler, pad spacers, bond pads and the like have no function and stay out. Antenna diodes stay
# in, unlike in the flow's own netlist, because the extracted parasitics name their pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {^(COVER|RING|PAD_SPACER|CORE_SPACER|CORE_FEEDTHROUGH|CORE_WELLTAP|ENDCAP)} [$master getType]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEW_OUT)
