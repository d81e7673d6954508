# Global and detailed routing, antennas, fill

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(IN_DB)
load_constraints 1
set_wire_rc -clock -layer M5
set_wire_rc -signal -layers {M2 M3}

set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set reports $::env(REPORT_DIR)
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap
# At the top, hold repair after global routing may go past the default cap of 20% buffers: stopped
# there, it once left 3,500 ends up to 57 ps short, more than the ECO could catch up. It also pads
# only the ends that miss the margin. Left to pad the ends that met it as well, it gave the head's
# inputs a median of 33 ps over the margin here and hit the cap with 10,321 buffers.
set hold_cap [expr {$::env(LEVEL) eq "phv_top" ? {-max_buffer_percent 40 -warn_on_max_buffer_count -hold_missed_only} : {}}]
with_hold_cells {
  repair_timing -hold {*}$hold_cap -hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 6}]
}
detailed_placement
global_route -start_incremental
global_route -end_incremental
report_wns > $reports/grt_summary.rpt
report_tns >> $reports/grt_summary.rpt
report_worst_slack -min >> $reports/grt_summary.rpt
write_db $::env(OUT_DIR)/grt.odb

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer $top_layer
# Routed timing at both corners, on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max > $reports/route_summary.rpt
report_worst_slack -min >> $reports/route_summary.rpt
report_tns >> $reports/route_summary.rpt

write_db $::env(OUT_DB)
