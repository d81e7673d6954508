# Tile power grid: M1/M2 rails under the rows, M5 straps, M6 trunks under the bump rows and M6
# straps between them; the M6 straps are the power pins

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $tile_m5_width -spacing $tile_m5_spacing -pitch $tile_m5_pitch -offset $tile_m5_offset

# Bands in core coordinates: the bump rows lie at bump_first + k * bump_pitch in the top
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_low [expr {[$core yMin] / double($dbu)}]
set grid_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set bands {}
for {set row 0} {1} {incr row} {
  set centre [expr {$bump_first + $row * $bump_pitch - $top_tile_south - $core_low}]
  set low [expr {max($centre - $tile_band_height / 2, 0)}]
  set high [expr {min($centre + $tile_band_height / 2, $grid_height)}]
  if {$low >= $grid_height} {
    break
  }
  if {$high > $low} {
    lappend bands [list $low $high]
  }
}

set trunk_pair [expr {2 * $tile_trunk_width + $tile_trunk_spacing}]
foreach band $bands {
  lassign $band low high
  set count [expr {int(floor(($high - $low - $trunk_pair) / $tile_trunk_pitch)) + 1}]
  add_pdn_stripe -grid tile -layer M6 -width $tile_trunk_width -spacing $tile_trunk_spacing \
    -pitch $tile_trunk_pitch -offset $low -number_of_straps $count
  puts [format "tile grid: M6 trunk band %.2f to %.2f um, %d pairs" $low $high $count]
}

# Regular pairs in the gaps, on their own grid, clear of the trunks
set pair [expr {2 * $tile_m6_width + $tile_m6_spacing}]
set gap_low 0
foreach band [concat $bands [list [list $grid_height $grid_height]]] {
  set gap_high [expr {[lindex $band 0] - $tile_m6_clearance}]
  set first [expr {$tile_m6_offset + ceil(($gap_low - $tile_m6_offset) / $tile_m6_pitch) * $tile_m6_pitch}]
  set count [expr {int(floor(($gap_high - $pair - $first) / $tile_m6_pitch)) + 1}]
  if {$count > 0} {
    add_pdn_stripe -grid tile -layer M6 -width $tile_m6_width -spacing $tile_m6_spacing \
      -pitch $tile_m6_pitch -offset $first -number_of_straps $count
  }
  set gap_low [expr {[lindex $band 1] + $tile_m6_clearance}]
}

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen
