# Synthesis of one level, driven by the variables that tools.mk exports

set top       $::env(SYNTH_TOP)
set out       $::env(SYNTH_OUT)
set threads   $::env(SYNTH_THREADS)

set_thread_count $threads

# Libraries: the first one sets the units, macros come last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : ""}] {
  read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_CELL_LEFS) {
  read_lef $lef
}

# Cells kept out of the mapping
# DFFHQx4 has no scan twin, and scan flops, latches and clock gates only come from the RTL or the scan step.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDF* DHL* DLL*}

# Registers keep their names and bits
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
read_rtl -top $top -include $::env(SYNTH_INCLUDE) {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out.stages

report_results
report_estimate -path_count 5 > $out.estimate.rpt
report_cell_usage > $out.cells.rpt
write_netlist $out
