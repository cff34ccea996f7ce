# A mode's constraints as one file, read on the routed level at every corner so that the port
# budgets' reference registers are chosen for all of them.
define_corners {*}$::env(VIEW_CORNERS)
foreach corner $::env(VIEW_CORNERS) {
  foreach lib $::env(VIEW_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEW_ODB)
foreach corner $::env(VIEW_CORNERS) {
  read_spef -corner $corner $::env(VIEW_SPEF_[string toupper $corner])
}

# at_mean_arrival measures the routed tree only once it is marked as built
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# write_sdc states no units, and other tools take plain numbers in their own (fF, say), so the
# file is given the kit's
set_cmd_units -time ns -capacitance pF
write_sdc -no_timestamp $::env(VIEW_OUT)
set file [open $::env(VIEW_OUT)]
set text [read $file]
close $file
regsub -line {^current_design .*$} $text "&\nset_units -time ns -capacitance pF" text
set file [open $::env(VIEW_OUT) w]
puts -nonewline $file $text
close $file
