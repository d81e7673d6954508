# Top power grid: rails and M5/M6 straps for the top's own cells, M7 straps over the tiles' M6 pins
# (three times as many over the tile row), and an M8 and M9 mesh

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer setting} [list M5 $top_m5 M6 $top_m6 M7 $top_m7 M8 $top_m8 M9 $top_m9] {
  lassign $setting width spacing pitch offset
  add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# More M7 sets over the tile row
lassign $top_m7 width spacing pitch offset
set row_start [expr {$first_x - $top_margin}]
set row_end [expr {$first_x + 7 * $tile_step + $tile_width - $top_margin}]
foreach shift $top_m7_tile_shifts {
  set shifted [expr {$offset + $shift}]
  set shifted [expr {$shifted + ceil(($row_start - $shifted) / $pitch) * $pitch}]
  set count [expr {int(floor(($row_end - 2 * $width - $spacing - $shifted) / $pitch)) + 1}]
  add_pdn_stripe -grid top -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $shifted -number_of_straps $count
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default cut pitch between M6 and M7 breaks the via spacing rule
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9}

# Tiles: their M6 straps are their supply pins, joined to the M7 straps above
# The halo covers the channels, which hold no rows and no straps: the PHV and payload cross them on M4 and M6
set halo [expr {$top_channel / 2.0 + 0.1}]
define_pdn_grid -name tiles -macro -instances {u_tile_.*} -voltage_domains CORE -halo [list $halo 0 $halo 0]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# M9 runs over the whole die but for the other net's landing squares, which the bump pads cover
# A strap that meets such a square is cut across its whole width, 1 um clear of the square (the
# spacing of wide M9), since a piece cut along its length breaks M9's minimum step. The M8-M9 vias
# stay wherever their strap remains.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [die_box]
set squares [dict create VDD {} VSS {}]
set bumps 0
for {set column 0} {$bump_first + $column * $bump_pitch < [lindex $die 2]} {incr column} {
  for {set row 0} {$bump_first + $row * $bump_pitch < [lindex $die 3]} {incr row} {
    set x [expr {$bump_first + $column * $bump_pitch}]
    set y [expr {$bump_first + $row * $bump_pitch}]
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set half [expr {$bump_size / 2.0}]
    dict lappend squares $net [list [expr {max($x - $half, 0)}] [expr {max($y - $half, 0)}] \
      [expr {min($x + $half, [lindex $die 2])}] [expr {min($y + $half, [lindex $die 3])}]]
    incr bumps
  }
}
puts "bumps: $bumps landing squares"

set clearance 1.0
set shortest 2.0
set pieces 0
set cuts 0
set kept_boxes [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} other {VSS VDD} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set bx1 [expr {[$box xMin] / double($dbu)}]
      set by1 [expr {[$box yMin] / double($dbu)}]
      set bx2 [expr {[$box xMax] / double($dbu)}]
      set by2 [expr {[$box yMax] / double($dbu)}]

      # Spans along the strap that the other net's squares take
      set gaps {}
      foreach square [dict get $squares $other] {
        lassign $square x1 y1 x2 y2
        if {$bx2 <= $x1 - $clearance || $bx1 >= $x2 + $clearance} {
          continue
        }
        if {$by2 <= $y1 - $clearance || $by1 >= $y2 + $clearance} {
          continue
        }
        lappend gaps [list [expr {$y1 - $clearance}] [expr {$y2 + $clearance}]]
      }
      if {![llength $gaps]} {
        dict lappend kept_boxes $net_name [list $bx1 $by1 $bx2 $by2]
        continue
      }

      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      set from $by1
      foreach gap [lsort -real -index 0 $gaps] {
        lassign $gap gap_start gap_end
        if {$gap_start - $from >= $shortest} {
          odb::dbSBox_create $swire $layer [expr {round($bx1 * $dbu)}] [expr {round($from * $dbu)}] \
            [expr {round($bx2 * $dbu)}] [expr {round($gap_start * $dbu)}] $shape
          dict lappend kept_boxes $net_name [list $bx1 $from $bx2 $gap_start]
          incr pieces
        }
        set from [expr {max($from, $gap_end)}]
        incr cuts
      }
      if {$by2 - $from >= $shortest} {
        odb::dbSBox_create $swire $layer [expr {round($bx1 * $dbu)}] [expr {round($from * $dbu)}] \
          [expr {round($bx2 * $dbu)}] [expr {round($by2 * $dbu)}] $shape
        dict lappend kept_boxes $net_name [list $bx1 $from $bx2 $by2]
        incr pieces
      }
      odb::dbSBox_destroy $box
    }
  }
}
puts "bumps: $cuts cuts at the other net's squares, $pieces M9 pieces made from cut straps"

# Vias up to M9 whose strap was cut away
set dropped 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set boxes [dict get $kept_boxes $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getTopLayer] getName] ne "M9"} {
        continue
      }
      set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set covered 0
      foreach kept $boxes {
        lassign $kept x1 y1 x2 y2
        if {$cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        odb::dbSBox_destroy $box
        incr dropped
      }
    }
  }
}
puts "bumps: $dropped M8-M9 vias dropped with their strap"
