# Libraries, wire values and the level's netlist, shared by every stage

set platform $::env(PLATFORM_DIR)

# Stages repair at the slow and the fast corner together; a timing view takes one corner alone
if {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER)]
} else {
  set corners {SS FF}
  define_corners {*}$corners
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}] {
  read_lef $lef
}

foreach corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach group {AO_LVT_@_nldm_211120.lib.gz INVBUF_LVT_@_nldm_220122.lib.gz OA_LVT_@_nldm_211120.lib.gz
                 SEQ_LVT_@_nldm_220123.lib SIMPLE_LVT_@_nldm_211120.lib.gz} {
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_[string map [list @ $corner] $group]
  }
  foreach lib [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : ""}] {
    read_liberty {*}$scope [string map [list @ $corner] $lib]
  }
}

proc load_netlist {} {
  read_verilog $::env(NETLIST)
  link_design $::env(LEVEL)
}

# After the clock tree, port delays count from the registers' mean clock arrival, which the
# constraints take from the propagated clocks
proc load_constraints {{tree_built 0}} {
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Weak cells and the flops without a scan twin stay out of every repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* DHL* DLL* ICG*}

# In a tile, hold repair may use the kit's delay cells, which pad a path at a fraction of a buffer
# chain's power and area; every other step keeps off them. The top pads with buffers: there the
# delay cells saved no cells and crowded the head until its routing no longer closed.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
proc with_hold_cells {script} {
  if {$::env(LEVEL) ne "phv_tile"} {
    uplevel 1 $script
    return
  }
  unset_dont_use $::hold_cells
  uplevel 1 $script
  set_dont_use $::hold_cells
}
