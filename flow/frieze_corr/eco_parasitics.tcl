# Routed parasitics for one ECO session, extracted in a session of their own: extraction leaves the
# wires in a form that the detailed router cannot read back.
read_db $::env(RESULTS_DIR)/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_$::env(ECO_MODE).spef
