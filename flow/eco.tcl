# ECO on the routed database: the last setup and hold misses on extracted wires, then fill

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(IN_DB)
load_constraints 1
set reports $::env(REPORT_DIR)

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
# Sign-off read the top's head input paths 4.4 ps worse than this extraction does, so the top keeps
# more hold in hand than the tile
set eco_hold_margin [expr {$::env(LEVEL) eq "phv_top" ? 6 : 2}]
with_hold_cells {
  repair_routed_timing -hold_margin $eco_hold_margin -extract_args [list -ext_model_file $rules] \
    -route_args [list -output_drc $reports/eco_drc.rpt]
}

# Nets routed again from M2 up: their M1 wiring broke the kit's V0.M1.AUX.3 rule in sign-off's DRC,
# which the router does not check
set reroute [dict get {phv_tile {M6 {_15548_ _08001_}} phv_top {M7 {}}} $::env(LEVEL)]
lassign $reroute top_layer nets
if {[llength $nets] > 0} {
  global_route -start_incremental
  foreach name $nets {
    odb::dbWire_destroy [[[ord::get_db_block] findNet $name] getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/reroute_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer
}

filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# Final timing at both corners, on extracted wires
extract_parasitics -for_timing -ext_model_file $rules
report_wns > $reports/final_summary.rpt
report_tns >> $reports/final_summary.rpt
report_worst_slack -max >> $reports/final_summary.rpt
report_worst_slack -min >> $reports/final_summary.rpt
report_design_area >> $reports/final_summary.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 3 > $reports/final_hold.rpt

write_db $::env(OUT_DB)
write_def $::env(OUT_DIR)/final.def
write_verilog $::env(OUT_DIR)/final.v
