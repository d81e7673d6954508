# Tile floorplan: outline, pins, taps, scan flops and power grid

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/tile_settings.tcl
source $::env(FLOW_DIR)/pins.tcl
load_netlist
load_constraints

# Outline from the final cell area at 60% and west/east edges 1.4 times north/south
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set core_area [expr {$cell_area * $tile_area_growth / $tile_utilization}]
set site_width 0.054
set row_height 0.270
set sites [expr {int(ceil(sqrt($core_area / $tile_aspect) / $site_width))}]
set rows [expr {int(ceil($sites * $site_width * $tile_aspect / $row_height))}]
# The north bump row's squares stay whole on every copy, so the core reaches at least their north edge
# and the width follows from the aspect; below that height the outline leaves 60% utilization.
set least_rows [expr {int(ceil(($bump_first + 2 * $bump_pitch + $bump_size / 2 - $top_tile_south - $tile_margin_y) / $row_height - 1e-9))}]
if {$rows < $least_rows} {
  set rows $least_rows
  set sites [expr {int(ceil($rows * $row_height / $tile_aspect / $site_width - 1e-9))}]
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "tile outline: synthesized cells %.0f um2, core %.2f x %.2f um (%.0f um2)" \
        $cell_area $core_width $core_height [expr {$core_width * $core_height}]]

set die_width [expr {$core_width + 2 * $tile_margin_x}]
set die_height [expr {$core_height + 2 * $tile_margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $tile_margin_x $tile_margin_y [expr {$tile_margin_x + $core_width}] [expr {$tile_margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Taps and the power grid first: the pins keep off its straps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L
source $::env(FLOW_DIR)/tile_pdn.tcl
set m6_blocked [strap_ranges M6]
set m5_blocked [strap_ranges M5]

# West edge: payload below on M6 between the trunk bands and on M4, PHV above on M4
set low [expr {$tile_margin_y + [lindex $tile_payload_band 0] * $core_height}]
set high [expr {$tile_margin_y + [lindex $tile_payload_band 1] * $core_height}]
set band_ranges {}
foreach band $bands {
  lappend band_ranges [list [expr {[lindex $band 0] + $core_low}] [expr {[lindex $band 1] + $core_low}]]
}
lassign [widest_gap $band_ranges $low $high] m6_low m6_high
set m6_slots [free_tracks M6 $m6_low $m6_high $m6_blocked]
set payload [bus_ports pay_in*]
set m6_share [expr {min(0.5, floor($m6_slots / 2.0) / [llength $payload])}]
set payload_m6 {}
set payload_m4 {}
set index 0
foreach port $payload {
  if {floor(($index + 1) * $m6_share) > floor($index * $m6_share)} {
    lappend payload_m6 $port
  } else {
    lappend payload_m4 $port
  }
  incr index
}
puts [format "tile pins: payload %d on M6 (%.2f to %.2f um), %d on M4" \
        [llength $payload_m6] $m6_low $m6_high [llength $payload_m4]]
spread_pins $payload_m6 M6 west $m6_low $m6_high $m6_blocked
spread_pins $payload_m4 M4 west $low $high

set low [expr {$tile_margin_y + [lindex $tile_phv_band 0] * $core_height}]
set high [expr {$tile_margin_y + [lindex $tile_phv_band 1] * $core_height}]
set phv [concat [get_ports phv_in_valid] [get_ports phv_in_thread] [bus_ports phv_in_data*]]
spread_pins $phv M4 west $low $high

# East edge: each output at its input's height, so that tiles abut pin to pin
foreach port [concat $payload_m6 $payload_m4 $phv] {
  set name [get_full_name $port]
  set layer [expr {[lsearch -exact $payload_m6 $port] >= 0 ? "M6" : "M4"}]
  set east [string map {pay_in pay_out phv_in_ phv_out_} $name]
  mirror_pin $east $name $layer east
}

# North edge: operand columns in order, column 0 at the west
set operands [concat [get_ports opd_valid] [get_ports opd_thread] [bus_ports opd_data*]]
spread_pins $operands M5 north $tile_margin_x [expr {$tile_margin_x + $core_width}] $m5_blocked

# South edge: results under the columns, the clock in the middle, control beside it
set middle [expr {$die_width / 2.0}]
spread_pins [get_ports clk] M5 south [expr {$middle - 0.3}] [expr {$middle + 0.3}] $m5_blocked
set control [concat [get_ports rst_n] [get_ports scan_en] [get_ports cfg_valid] [get_ports cfg_we] \
               [bus_ports cfg_addr*] [bus_ports cfg_wdata*] [bus_ports cfg_rdata*] [bus_ports byp_sel*] \
               [bus_ports scan_in*] [bus_ports scan_out*]]
set results [bus_ports res_data*]
set half [expr {[llength $results] / 2}]
spread_pins [lrange $results 0 [expr {$half - 1}]] M5 south $tile_margin_x [expr {$middle - 8.0}] $m5_blocked
spread_pins [lrange $results $half end] M5 south [expr {$middle + 8.0}] [expr {$tile_margin_x + $core_width}] $m5_blocked
spread_pins $control M5 south [expr {$middle - 8.0}] [expr {$middle + 8.0}] $m5_blocked

# Scan flops
source $::env(FLOW_DIR)/scan_swap.tcl

write_db $::env(OUT_DB)
