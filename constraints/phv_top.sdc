# phv_top timing constraints (ps, fF)

# Mode
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(PHV_MODE)]} {
  set mode $::env(PHV_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "phv_top.sdc: mode '$mode' is none of func, shift and flow"
}

# Clocks
set shift [expr {$mode eq "shift"}]
create_clock -name clk -period [expr {$shift ? 10000.0 : 740.7}] [get_ports clk]
create_clock -name reg_clk -period [expr {$shift ? 10000.0 : 5000.0}] [get_ports reg_clk]
set_clock_uncertainty -setup 22 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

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
if {![info exists ::env(PHV_NO_DRIVERS)] || $::env(PHV_NO_DRIVERS) ne "1"} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Parser and traffic manager
set head_in [get_ports {par_valid par_phv* tm_valid tm_phv*}]
set_input_delay {*}$core -max 333.4 $head_in
set_input_delay {*}$core -min 0 $head_in
# Hold margin at the head's inputs, in the flow only. The flow's budgets count from the register nearest
# the mean arrival at both corners at once, sign-off's from the one nearest the mean at each corner, and
# flat timing's from the mean of all registers, the tiles' included. On the head's inputs these lay about
# 6 ps apart at FF (release 1.0: +6.1 ps in the flow, +0.1 ps in sign-off and -0.3 ps flat in shift), so
# the flow repairs their hold against data that arrives 5 ps before the budget allows.
if {$mode eq "flow"} {
  set_input_delay {*}$core -min -5 $head_in
}
# Setup margin at the head's inputs, in the flow only, for the same reason at SS: flat timing's mean
# arrival lies later than the top's own, and the release-1.1 layout read par_phv[515] into the head's
# skid at +10.4 ps in the top's sign-off and -1.7 ps flat, behind ten hold buffers. Hold repair keeps
# the setup slack that the flow sees, so the flow times the data 15 ps later than the budget allows.
if {$mode eq "flow"} {
  set_input_delay {*}$core -max [expr {333.4 + 15}] $head_in
}
set_output_delay {*}$core -max 333.4 [get_ports {par_ready tm_ready}]
set_output_delay {*}$core -min 0 [get_ports {par_ready tm_ready}]

# Deparsers
set tail_out [get_ports {dep_ing_valid dep_ing_phv* dep_egr_valid dep_egr_phv*}]
set_output_delay {*}$core -max 333.4 $tail_out
set_output_delay {*}$core -min 0 $tail_out

# Payload bus
set_input_delay {*}$core -max 259.3 [get_ports pay_in*]
set_input_delay {*}$core -min 0 [get_ports pay_in*]
set_output_delay {*}$core -max 259.3 [get_ports pay_out*]
set_output_delay {*}$core -min 0 [get_ports pay_out*]

# Match units
set match_out [get_ports {opd_valid* opd_thread* opd_data*}]
set_output_delay {*}$core -max 296.3 $match_out
set_output_delay {*}$core -min 0 $match_out

# Action units
set_input_delay {*}$core -max 370.4 [get_ports res_data*]
set_input_delay {*}$core -min 0 [get_ports res_data*]
# The same hold margin at the results, in the flow only, for the same reason: release 1.0 read +6.2 ps
# in the flow and +0.1 ps in sign-off on res_data into u_tile_1.
if {$mode eq "flow"} {
  set_input_delay {*}$core -min -5 [get_ports res_data*]
}
set_output_delay {*}$core -max 370.4 [get_ports byp_sel*]
set_output_delay {*}$core -min 0 [get_ports byp_sel*]

# Scan on the core clock
# The highest scan bit belongs to the chain on reg_clk, so it is constrained further down.
set register_chain [expr {[llength [get_ports scan_in]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < $register_chain} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set scan_budget [expr {$shift ? 5000 : 74.1}]
set_input_delay {*}$core -max $scan_budget [get_ports [list scan_en {*}$core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [list scan_en {*}$core_scan_in]]
set_output_delay {*}$core -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# Core reset
# rst_n is asserted asynchronously and meets only its reset synchronizer, so the path is bounded rather than timed to an edge.
set_input_delay {*}$core -max 0 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_max_delay 1400 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Register port
set request [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register -max 2000 $request
set_input_delay {*}$register -min 0 $request
set_output_delay {*}$register -max 2000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata*}]

# Scan on reg_clk
set register_scan_budget [expr {$shift ? 5000 : 500}]
set_input_delay {*}$register -max $register_scan_budget [get_ports "scan_in\[$register_chain\]"]
set_input_delay {*}$register -min 0 [get_ports "scan_in\[$register_chain\]"]
set_output_delay {*}$register -max $register_scan_budget [get_ports "scan_out\[$register_chain\]"]
set_output_delay {*}$register -min 0 [get_ports "scan_out\[$register_chain\]"]

# Register-port reset
# reg_rst_n is asserted asynchronously and meets only the two reset synchronizers (one per clock), so its paths are bounded, not timed.
set_input_delay {*}$register -max 0 [get_ports reg_rst_n]
set_input_delay {*}$register -min 0 [get_ports reg_rst_n]
set_max_delay 1400 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Crossings between clk and reg_clk
# The clocks are asynchronous. Every crossing is a register pair behind a two-flop synchronizer, or held data that a
# synchronized flag qualifies, so the paths are bounded instead of timed. 1.4 ns is under two core periods, which lets
# held data settle before its qualifier has passed the synchronizer.
set_max_delay 1400 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 1400 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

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
