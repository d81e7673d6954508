# Parasitics of a routed level for hand-off, one corner per session

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(IN_DB)
load_constraints 1
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
