# Global placement, scan stitching and placement with repair

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(IN_DB)
load_constraints

set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.68}]

# Port buffers
# The tile's operand, bypass and read-back outputs go without one: their flat hold at FF, over the
# tile boundary, stays 23 ps or more above the buffer's own delay, so the buffer would only draw power.
# The PHV and payload outputs and every input keep theirs for the hold delay across the channels.
set unbuffered {}
if {$::env(LEVEL) eq "phv_tile"} {
  set unbuffered [concat [get_ports opd_*] [get_ports byp_sel*] [get_ports cfg_rdata*]]
}
foreach port $unbuffered {
  set_dont_touch [get_nets -of_objects $port]
}
buffer_ports -inputs -outputs
foreach port $unbuffered {
  unset_dont_touch [get_nets -of_objects $port]
}

global_placement -timing_driven -density $density -random_seed 1

source $::env(FLOW_DIR)/scan_stitch.tcl
global_placement -incremental -timing_driven -density $density

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORT_DIR)/place_setup.rpt
report_checks -path_delay min -group_path_count 3 > $::env(REPORT_DIR)/place_hold.rpt
report_wns > $::env(REPORT_DIR)/place_summary.rpt
report_tns >> $::env(REPORT_DIR)/place_summary.rpt
report_worst_slack -min >> $::env(REPORT_DIR)/place_summary.rpt
report_design_area >> $::env(REPORT_DIR)/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT_DIR)/place_summary.rpt

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
