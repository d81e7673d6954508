# Top floorplan: tiles in a row, pins facing their tiles, taps, scan flops and power grid

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/top_settings.tcl
source $::env(FLOW_DIR)/pins.tcl
load_netlist
load_constraints

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Outline from the tile's size
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles $inst
  }
}
set tiles [lsort -command {apply {{a b} {
  regexp {(\d+)$} [$a getName] -> ia
  regexp {(\d+)$} [$b getName] -> ib
  expr {$ia - $ib}}}} $tiles]
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set tile_step [snap [expr {$tile_width + $top_channel}] $top_tile_grid]
set first_x [snap $top_head_width $top_tile_grid]
set tile_y [snap $top_tile_south $top_tile_grid]
# The tile's trunks lie under the bump rows only if the row sits where the tile expects it
if {abs($tile_y - $top_tile_south) > 1e-6} {
  error "tile row at $tile_y um, off the tile grid's $top_tile_south um"
}
set die_width [snap [expr {max($top_least_width, $first_x + 7 * $tile_step + $tile_width + $top_tail_width)}] 0.054]
set die_height [snap [expr {max($top_least_height, $tile_y + $tile_height + $top_north_margin)}] 0.27]
puts [format "top outline: tile %.2f x %.2f um, die %.2f x %.2f um, channel %.2f um" \
        $tile_width $tile_height $die_width $die_height [expr {$tile_step - $tile_width}]]

set core_right [expr {$die_width - $top_margin}]
set core_top [expr {$top_margin + floor(($die_height - 2 * $top_margin) / 0.27) * 0.27}]
set core_right [expr {$top_margin + floor(($core_right - $top_margin) / 0.054) * 0.054}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $top_margin $top_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# Tiles, tile 0 at the west
set index 0
foreach tile $tiles {
  set x [expr {$first_x + $index * $tile_step}]
  place_macro -macro_name [$tile getName] -location [list $x $tile_y] -orientation R0 -exact
  $tile setPlacementStatus FIRM
  incr index
}

# M7 strap ranges that the top's M7 pins keep off
lassign $top_m7 m7_width m7_spacing m7_pitch m7_offset
set m7_blocked {}
for {set x [expr {$top_margin + $m7_offset}]} {$x < $die_width} {set x [expr {$x + $m7_pitch}]} {
  lappend m7_blocked [list $x [expr {$x + 2 * $m7_width + $m7_spacing}]]
  foreach shift $top_m7_tile_shifts {
    set shifted [expr {$x + $shift}]
    if {$shifted >= $first_x && $shifted + 2 * $m7_width + $m7_spacing <= $first_x + 7 * $tile_step + $tile_width} {
      lappend m7_blocked [list $shifted [expr {$shifted + 2 * $m7_width + $m7_spacing}]]
    }
  }
}

# Pins that face a tile pin take its track: straight over the margin, or across the outer channel
proc tile_pin_of {port} {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  return ""
}
proc facing_pin {port side} {
  global pin_width pin_length pin_taken track_offset track_pitch
  set iterm [tile_pin_of $port]
  if {$iterm eq ""} {
    error "top pin [get_full_name $port] has no tile pin to face"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set die [die_box]
  switch $side {
    north { set location [list $x [expr {[lindex $die 3] - $pin_length / 2}]]; set size [list $pin_width($layer) $pin_length]; set along $x }
    south { set location [list $x [expr {[lindex $die 1] + $pin_length / 2}]]; set size [list $pin_width($layer) $pin_length]; set along $x }
    west  { set location [list [expr {[lindex $die 0] + $pin_length / 2}] $y]; set size [list $pin_length $pin_width($layer)]; set along $y }
    east  { set location [list [expr {[lindex $die 2] - $pin_length / 2}] $y]; set size [list $pin_length $pin_width($layer)]; set along $y }
  }
  set pin_taken($layer,$side,[expr {round(($along - $track_offset($layer)) / $track_pitch($layer))}]) 1
  place_pin -pin_name [get_full_name $port] -layer $layer -location $location -pin_size $size
}

foreach port [get_ports opd_*] {
  facing_pin $port north
}
set tile_scan {}
foreach port [get_ports scan_*] {
  if {[tile_pin_of $port] ne ""} {
    lappend tile_scan $port
  }
}
foreach port [concat [get_ports res_*] [get_ports byp_*] $tile_scan] {
  facing_pin $port south
}
foreach port [get_ports pay_in*] {
  facing_pin $port west
}
foreach port [get_ports pay_out*] {
  facing_pin $port east
}

# Head and tail buses on M5 and M7 above and below their regions
proc split_layers {ports} {
  set even {}
  set odd {}
  set index 0
  foreach port $ports {
    if {$index % 2 == 0} { lappend even $port } else { lappend odd $port }
    incr index
  }
  return [list $even $odd]
}
set head_low $top_margin
set head_high [expr {$first_x - 1.0}]
set tail_low [expr {$first_x + 7 * $tile_step + $tile_width + 1.0}]
set tail_high [expr {$die_width - $top_margin}]

lassign [split_layers [concat [get_ports par_valid] [get_ports par_ready] [bus_ports par_phv*]]] even odd
spread_pins $even M5 north $head_low $head_high
spread_pins $odd M7 north $head_low $head_high $m7_blocked
lassign [split_layers [concat [get_ports tm_valid] [get_ports tm_ready] [bus_ports tm_phv*]]] even odd
spread_pins $even M5 south $head_low $head_high
spread_pins $odd M7 south $head_low $head_high $m7_blocked
lassign [split_layers [concat [get_ports dep_ing_valid] [bus_ports dep_ing_phv*]]] even odd
spread_pins $even M5 north $tail_low $tail_high
spread_pins $odd M7 north $tail_low $tail_high $m7_blocked
lassign [split_layers [concat [get_ports dep_egr_valid] [bus_ports dep_egr_phv*]]] even odd
spread_pins $even M5 south $tail_low $tail_high
spread_pins $odd M7 south $tail_low $tail_high $m7_blocked

# Clock at the middle of the south edge; resets, register port and the top's own scan ports beside tile 0 and 1
set middle [expr {$die_width / 2.0}]
spread_pins [get_ports clk] M7 south [expr {$middle - 2.0}] [expr {$middle + 2.0}] $m7_blocked
set control [concat [get_ports rst_n] [get_ports reg_clk] [get_ports reg_rst_n] [get_ports scan_en] \
               [get_ports reg_req] [get_ports reg_we] [get_ports reg_ack] [bus_ports reg_addr*] \
               [bus_ports reg_wdata*] [bus_ports reg_rdata*]]
spread_pins $control M7 south $first_x [expr {$first_x + 2 * $tile_step}] $m7_blocked

# The top's own chains are stitched in strips from west to east, so their ports follow in that order.
# The last chain is the register port's, on reg_clk, which sits in the head region.
set own_scan_in {}
set own_scan_out {}
foreach port [bus_ports scan_in*] {
  if {[lsearch -exact $tile_scan $port] < 0} {
    lappend own_scan_in $port
  }
}
foreach port [bus_ports scan_out*] {
  if {[lsearch -exact $tile_scan $port] < 0} {
    lappend own_scan_out $port
  }
}
set core_chains [expr {[llength $own_scan_in] - 1}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set centre [expr {$top_margin + ($chain + 0.5) * ($die_width - 2 * $top_margin) / $core_chains}]
  spread_pins [list [lindex $own_scan_in $chain] [lindex $own_scan_out $chain]] M7 south \
    [expr {$centre - 3.0}] [expr {$centre + 3.0}] $m7_blocked
}
spread_pins [list [lindex $own_scan_in end] [lindex $own_scan_out end]] M7 south $top_margin $head_high $m7_blocked

# Taps, with rows cut around the tiles
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [expr {$top_channel / 2.0 + 0.1}] -halo_width_y 1.08

source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/top_pdn.tcl

write_db $::env(OUT_DB)
