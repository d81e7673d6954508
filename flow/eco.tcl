# ECO on the routed database: the last setup and hold misses on extracted wires, then fill

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(IN_DB)
set reports $::env(REPORT_DIR)

# The port budgets count from the register whose clock arrives nearest the mean, chosen when the
# constraints are read. Read before extraction, the choice went by wires of no delay: at the top it fell
# on a register whose routed clock came 14 ps after the one that sign-off chooses on extracted wires,
# so the flow read the scan inputs into the tiles 14 ps better than sign-off did (release-1.1 release
# run: +7.3 ps against -6.7 ps on u_tile_6/scan_in[12] at FF). The constraints are read on extracted wires.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
load_constraints 1
# Sign-off reads the top's input paths worse than this extraction does (4.4 ps on the head's inputs at
# release 1.1's first top build; 5.9 ps on u_tile_6/scan_in[12] in its release run, of which 2.3 ps came
# from a reference register of its own), so the top keeps more hold in hand than the tile
set eco_hold_margin [expr {$::env(LEVEL) eq "phv_top" ? 9 : 2}]
# The top pads only the ends that miss that margin. Padding the ends that met it too, the first round
# once put 5,860 buffers on a layout with 211 failing ends, and left the res_data inputs of the
# tiles a median of 30 ps of hold.
set eco_hold_args [expr {$::env(LEVEL) eq "phv_top" ? {-hold_missed_only} : {}}]
with_hold_cells {
  repair_routed_timing -hold_margin $eco_hold_margin -hold_args $eco_hold_args -extract_args [list -ext_model_file $rules] \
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
