# Parasitics of the routed block for the hand-off, extracted as the final report does. The kit's rules hold one
# model, so there is one SPEF for every timing corner.

read_db $::env(VIEW_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
