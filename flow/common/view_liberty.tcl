# Every corner is written in a session of its own: with several corners loaded, write_timing_model
# gives the fast view the slow corner's delays, which hides hold misses.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

# routed tree inside the arcs, no source latency
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_OUT)
