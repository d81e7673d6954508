# Clock tree, then setup and hold repair against the propagated clocks

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(IN_DB)
load_constraints

# The platform's clock wire values are those of thin lower layers; the tree runs on M5 and above
set_wire_rc -clock -layer M5
set_wire_rc -signal -layers {M2 M3}

set max_skew [expr {[info exists ::env(CTS_MAX_SKEW)] ? $::env(CTS_MAX_SKEW) : 40}]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew $max_skew
detailed_placement

# Port budgets now count from the registers' mean arrival
load_constraints 1
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 6}]
with_hold_cells {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set reports $::env(REPORT_DIR)
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/cts_hold.rpt
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency > $reports/cts_latency.rpt
report_wns > $reports/cts_summary.rpt
report_tns >> $reports/cts_summary.rpt
report_worst_slack -max >> $reports/cts_summary.rpt
report_worst_slack -min >> $reports/cts_summary.rpt
report_design_area >> $reports/cts_summary.rpt

write_db $::env(OUT_DB)
