# Abstract and timing view of a level, one corner per session
# A session with several corners loaded gives the fast view the slow clock-to-output, which would hide
# hold misses at the top, so each corner is written alone. The constraints leave out the driving cells,
# which the model would otherwise count into every arc.

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(IN_DB)
load_constraints
estimate_parasitics -placement

if {[info exists ::env(OUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}
if {[info exists ::env(OUT_LIB)]} {
  write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) -cell_name $::env(LEVEL) $::env(OUT_LIB)
}
