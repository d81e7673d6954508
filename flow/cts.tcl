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

# Head's skid registers clocked early
# They capture the parser's and traffic manager's inputs, whose budgets count from the mean of every
# register below the top, tiles included. Behind their slice gates the tree puts them about 13 ps
# (SS) after that mean, which costs the inputs hold. Each slice gate drives its 32 registers itself,
# in place of the buffer that the tree put after it. ICGx4 left 65 ps of clock slew at TT there,
# over the 60 ps limit, and ICGx5 about 62 ps, so the gates become ICGx6p67DC.
if {$::env(LEVEL) eq "phv_top"} {
  set block [ord::get_db_block]
  set gate_master [[ord::get_db] findMaster ICGx6p67DC_ASAP7_75t_L]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match {u_head.skid_entry*.u_clock_gate.u_icg} [$inst getName]]} {
      lappend gates $inst
    }
  }
  set removed 0
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set loads [lsearch -all -inline -not [$gated getITerms] [$gate findITerm GCLK]]
    if {[llength $loads] != 1} {
      continue
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match {BUF*} [[$buffer getMaster] getName]]} {
      continue
    }
    set buffered [[$buffer findITerm Y] getNet]
    foreach sink [$buffered getITerms] {
      if {[$sink getInst] ne $buffer} {
        $sink disconnect
        $sink connect $gated
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffered
    $gate swapMaster $gate_master
    incr removed
  }
  if {!$removed || $removed != [llength $gates]} {
    error "skid gates: $removed of [llength $gates] gates had a lone buffer to remove"
  }
  puts "skid gates: $removed drive their registers without a buffer"
}

# Root buffers of the tile's gated clocks
# The tree puts its root buffer, a BUFx12f, at the root of every gated clock too, where it drives one
# container's registers, 32 or fewer. Under the power virus each of them switches every cycle, and at
# the tile's east edge they made the worst points of the IR drop. A BUFx6f, or a BUFx4 for up to 8
# registers, drives such a net within the slew limit at a fraction of the power. The PHV entries keep
# theirs: their clocks run one cycle in five, and their registers spread the widest, where a BUFx6f
# left 72.6 ps of clock slew at TT against 60. The top keeps its roots too: there the smaller
# buffers moved the head's and tail's clocks, from which the port budgets count, and left its head
# inputs 41 ps short of hold at FF.
set block [ord::get_db_block]
set resized 0
foreach inst [expr {$::env(LEVEL) eq "phv_tile" ? [$block getInsts] : {}}] {
  if {![string match clkbuf_0_* [$inst getName]] || [[$inst getMaster] getName] ne "BUFx12f_ASAP7_75t_L"} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks 0
  set registers 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
  }
  if {$sinks != $registers || $registers > 34 || [string match u_wait_line.entry* [[$driver getInst] getName]]} {
    continue
  }
  set size [expr {$registers <= 8 ? "BUFx4_ASAP7_75t_L" : "BUFx6f_ASAP7_75t_L"}]
  $inst swapMaster [[ord::get_db] findMaster $size]
  incr resized
}
puts "gated clock roots: $resized resized"
detailed_placement

# Port budgets now count from the registers' mean arrival
# Loading the constraints puts back the platform's wire values, whose clock value is that of thin
# lower layers. On them the top's tree came out half as late again as routed, and hold repair padded
# paths that meet their margin once routed, so the M5 tree's values are set again.
load_constraints 1
set_wire_rc -clock -layer M5
set_wire_rc -signal -layers {M2 M3}
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# The top repairs hold only after global routing and in the ECO. Padded here on placed wires, its
# head inputs took up to eleven buffers each and lost their setup margin at SS.
if {$::env(LEVEL) ne "phv_top"} {
  set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 6}]
  with_hold_cells {
    repair_timing -hold -hold_margin $hold_margin
  }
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
