# The platform's rules hold a single model, so one extraction serves both corners.
foreach name {PARASITICS_ODB PARASITICS_RULES PARASITICS_SPEF} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
}
if { ![file readable $::env(PARASITICS_ODB)] } {
  error "no database $::env(PARASITICS_ODB)"
}
if { ![file readable $::env(PARASITICS_RULES)] } {
  error "no extraction rules $::env(PARASITICS_RULES)"
}

read_db $::env(PARASITICS_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PARASITICS_RULES)
write_spef $::env(PARASITICS_SPEF)
