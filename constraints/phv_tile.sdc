# phv_tile timing constraints (ps, fF)

# Mode
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(PHV_MODE)]} {
  set mode $::env(PHV_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "phv_tile.sdc: mode '$mode' is none of func, shift and flow"
}

# Core clock
set clk_period [expr {$mode eq "shift" ? 10000.0 : 740.7}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Scan enable
# The flow leaves scan_en free, so that placement and repair see the shift paths too.
# In func the scan muxes and clock-gate test enables are held in capture, so shift paths are not timed.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# In shift the scan muxes select the chains, so only shift paths are timed.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Port drivers and loads
# The timing views are written with PHV_NO_DRIVERS=1, because the model would count the clock driver into every arc.
if {![info exists ::env(PHV_NO_DRIVERS)] || $::env(PHV_NO_DRIVERS) ne "1"} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# West edge: PHV and payload from the neighbour tile or the head
set west [get_ports {phv_in_valid phv_in_thread phv_in_data* pay_in*}]
set_input_delay {*}$core -max 380.4 $west
set_input_delay {*}$core -min 0 $west

# East edge: PHV and payload to the neighbour tile or the tail
set east [get_ports {phv_out_valid phv_out_thread phv_out_data* pay_out*}]
set_output_delay {*}$core -max 380.4 $east
set_output_delay {*}$core -min 0 $east
# East load in the flow only. At the top the last tile's PHV outputs run up to 90 um to two of the tail's
# registers, about 20 fF, and release-1.1 sign-off read 0.327 ns of slew against 0.32 on
# u_tile_7/phv_out_data[118], whose driver the tile had sized for the 4 fF budget. The flow sizes the east
# drivers for 24 fF, so that every copy meets the slew limit wherever it stands in the row.
if {$mode eq "flow"} {
  set_load 24 $east
}

# North edge: operand columns
set north [get_ports {opd_valid opd_thread opd_data*}]
set_output_delay {*}$core -max 346.3 $north
set_output_delay {*}$core -min 0 $north

# South edge: results and bypass select
set_input_delay {*}$core -max 420.4 [get_ports res_data*]
set_input_delay {*}$core -min 0 [get_ports res_data*]
# Hold margin at the results, in the flow only. The top brings res_data to a tile with little more hold
# than the tile's view asks (release 1.0: +0.1 ps at FF into u_tile_1 by the top's sign-off), so the
# tile pads its own result paths 10 ps beyond its budget, with delay cells, and asks that much less.
if {$mode eq "flow"} {
  set_input_delay {*}$core -min -10 [get_ports res_data*]
}
set_output_delay {*}$core -max 420.4 [get_ports byp_sel*]
set_output_delay {*}$core -min 0 [get_ports byp_sel*]

# South edge: configuration bus
set cfg_in [get_ports {cfg_valid cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$core -max 518.5 $cfg_in
set_input_delay {*}$core -min 0 $cfg_in
set_output_delay {*}$core -max 518.5 [get_ports cfg_rdata*]
set_output_delay {*}$core -min 0 [get_ports cfg_rdata*]

# South edge: reset
set_input_delay {*}$core -max 370.4 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# South edge: scan
set_input_delay {*}$core -max 444.1 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set scan_budget [expr {$mode eq "shift" ? 5050 : 124.1}]
set_input_delay {*}$core -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Scan ports in the flow
# The flow times one core clock for both modes. scan_en is static in func and the scan ports run on the 10 ns
# shift clock, so the flow gives their paths 13 core cycles (9.6 ns) for setup instead of one. No sign-off mode
# reads this: func holds scan_en by case analysis and shift times them at 10 ns.
if {$mode eq "flow"} {
  set_multicycle_path 13 -setup -from [get_ports {scan_en scan_in*}]
  set_multicycle_path 12 -hold -from [get_ports {scan_en scan_in*}]
  set_multicycle_path 13 -setup -to [get_ports scan_out*]
  set_multicycle_path 12 -hold -to [get_ports scan_out*]
}
