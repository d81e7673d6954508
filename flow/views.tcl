# Abstract and timing view of a routed level, one corner per session
# A session with several corners loaded gives the fast view the slow clock-to-output, which would hide
# hold misses at the top, so each corner is written alone. The constraints leave out the driving cells,
# which the model would otherwise count into every arc. The clocks are propagated, so the model carries
# the tile's own tree as its clock pin's insertion delay, which the top's tree balances against.

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(IN_DB)
load_constraints 1
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

if {[info exists ::env(OUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}
if {[info exists ::env(OUT_LIB)]} {
  write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) -cell_name $::env(LEVEL) $::env(OUT_LIB)
}
