# Parasitics of the final block

read_db $::env(VIEW_ODB)

# ASAP7's rules hold one model, so both corners' files come out alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
