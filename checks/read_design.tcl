# Reads one level (phv_tile, or flat: phv_top with every tile copy) from the sign-off outputs, for SIGNOFF_MODE and CORNER

set corner $::env(CORNER)
set signoff $::env(SIGNOFF_DIR)
set view $::env(VIEW)

# Inputs
set tile_netlist $signoff/phv_tile/layout/final.v
set tile_spef $signoff/phv_tile/parasitics/$corner.spef
set inputs [list $tile_netlist $tile_spef]
if {$view eq "flat"} {
  set top_netlist $signoff/phv_top/layout/final.v
  set top_spef $signoff/phv_top/parasitics/$corner.spef
  lappend inputs $top_netlist $top_spef
}
set missing {}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  error "missing [join $missing {, }]"
}

# Libraries
# LVT is free and SLVT is allowed up to its share, so both are loaded at every corner.
set libraries [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_2*.lib*]
if {[llength $libraries] != 10} {
  error "expected 10 Liberty files for $corner, found [llength $libraries]"
}

# Clock gates
# The kit's clock gates put a condition on a falling CLK to GCLK arc that always holds with SE at 1. The timer then
# drops the rising arc, which has no condition, and in shift every register behind a gate goes untimed. The SEQ
# files are read from copies without that condition, written beside this session's reports.
set sequential [lsearch -all -inline $libraries */asap7sc7p5t_SEQ_*]
set derived $::env(REPORT_DIR)/liberty
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python [file dirname [info script]]/clock_gate_liberty.py --out $derived {*}$sequential]
foreach library $libraries {
  if {$library in $sequential} {
    set library $derived/[regsub {\.gz$} [file tail $library] {}]
  }
  read_liberty $library
}

# Netlists and parasitics
read_verilog $tile_netlist
if {$view eq "flat"} {
  read_verilog $top_netlist
  link_design phv_top
  set tiles [get_cells -filter "ref_name == phv_tile" *]
  if {[llength $tiles] != 8} {
    error "expected 8 tile copies in phv_top, found [llength $tiles]"
  }
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }
  set sdc constraints/phv_top.sdc
} else {
  link_design phv_tile
  read_spef $tile_spef
  set sdc constraints/phv_tile.sdc
}

# Annotation
# A SPEF from another run of the layout leaves thousands of drivers bare, and they would time as ideal wires.
# A driver with no load has no wire either, so up to 0.1% of the drivers may be bare.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set stream [open $::env(REPORT_DIR)/annotation.rpt w]
puts $stream $annotation
close $stream
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
  error "no annotation count in $::env(REPORT_DIR)/annotation.rpt"
}
set drivers [llength [get_pins -hierarchical -filter "direction == output" *]]
if {$bare > 0.001 * $drivers} {
  error "$bare of $drivers drivers have no parasitics; see $::env(REPORT_DIR)/annotation.rpt"
}

# Constraints
# The port budgets must count from the propagated tree, as at sign-off.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
