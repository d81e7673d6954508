# Edge pins placed on free tracks, in the order given

# Die box in um: xmin ymin xmax ymax
proc die_box {} {
  set rect [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$rect xMin] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}] \
               [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]
}

# Track grid of the platform: offset and pitch in um
array set track_offset {M4 0.012 M5 0.012 M6 0.016 M7 0.016}
array set track_pitch  {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
array set pin_width    {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
set pin_length 0.240

# Spreads the ports evenly over [low, high] along one edge, each on the free track nearest its share.
# Tracks inside the blocked ranges (power straps) and tracks already taken are skipped.
proc spread_pins {ports layer side low high {blocked {}}} {
  global track_offset track_pitch pin_width pin_length pin_taken
  set die [die_box]
  set pitch $track_pitch($layer)
  set offset $track_offset($layer)
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set step [expr {($high - $low) / double($count)}]
  set index 0
  foreach port $ports {
    set want [expr {$low + ($index + 0.5) * $step}]
    set track [expr {round(($want - $offset) / $pitch)}]
    set free 0
    for {set tries 0} {$tries < 400} {incr tries} {
      set free 0
      foreach candidate [list [expr {$track + $tries}] [expr {$track - $tries}]] {
        set place [expr {$offset + $candidate * $pitch}]
        if {$place < $low || $place > $high} {
          continue
        }
        if {[info exists pin_taken($layer,$side,$candidate)]} {
          continue
        }
        set free 1
        foreach range $blocked {
          if {$place > [lindex $range 0] - 0.06 && $place < [lindex $range 1] + 0.06} {
            set free 0
          }
        }
        if {$free} {
          break
        }
      }
      if {$free && ![info exists pin_taken($layer,$side,$candidate)] && $place >= $low && $place <= $high} {
        break
      }
    }
    if {$tries >= 400} {
      error "no free $layer track for [get_full_name $port] on the $side edge"
    }
    set pin_taken($layer,$side,$candidate) 1
    switch $side {
      west  { set location [list [expr {[lindex $die 0] + $pin_length / 2}] $place]; set size [list $pin_length $pin_width($layer)] }
      east  { set location [list [expr {[lindex $die 2] - $pin_length / 2}] $place]; set size [list $pin_length $pin_width($layer)] }
      south { set location [list $place [expr {[lindex $die 1] + $pin_length / 2}]]; set size [list $pin_width($layer) $pin_length] }
      north { set location [list $place [expr {[lindex $die 3] - $pin_length / 2}]]; set size [list $pin_width($layer) $pin_length] }
    }
    place_pin -pin_name [get_full_name $port] -layer $layer -location $location -pin_size $size
    incr index
  }
}

# Ports of a bus in bit order, lowest bit first
proc bus_ports {pattern} {
  set ports [get_ports $pattern]
  return [lsort -command compare_bits $ports]
}

proc compare_bits {a b} {
  set name_a [get_full_name $a]
  set name_b [get_full_name $b]
  regexp {\[(\d+)\]$} $name_a -> bit_a
  regexp {\[(\d+)\]$} $name_b -> bit_b
  if {![info exists bit_a]} { set bit_a -1 }
  if {![info exists bit_b]} { set bit_b -1 }
  return [expr {$bit_a - $bit_b}]
}

# Places a port at the same height as a port already placed on the opposite edge
proc mirror_pin {port source layer side} {
  global pin_width pin_length
  set die [die_box]
  set block [ord::get_db_block]
  set bterm [$block findBTerm $source]
  set box [lindex [$bterm getBPins] 0]
  set bbox [$box getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set y [expr {([$bbox yMin] + [$bbox yMax]) / 2.0 / $dbu}]
  if {$side eq "east"} {
    set x [expr {[lindex $die 2] - $pin_length / 2}]
  } else {
    set x [expr {[lindex $die 0] + $pin_length / 2}]
  }
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $pin_length $pin_width($layer)]
}

# Ranges across the supply straps of one layer, in um: y for horizontal layers, x for vertical ones
proc strap_ranges {layer} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set horizontal [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"}]
  set ranges {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        if {$horizontal} {
          lappend ranges [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        } else {
          lappend ranges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        }
      }
    }
  }
  return [lsort -unique -real -index 0 $ranges]
}

# Widest span of [low, high] that no range covers
proc widest_gap {ranges low high} {
  set best [list $low $low]
  set start $low
  foreach range [concat [lsort -real -index 0 $ranges] [list [list $high $high]]] {
    lassign $range from to
    set end [expr {min($from, $high)}]
    if {$end - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start $end]
    }
    set start [expr {max($start, $to)}]
  }
  return $best
}

# Tracks of a layer in [low, high] that the ranges leave free
proc free_tracks {layer low high ranges} {
  global track_offset track_pitch
  set count 0
  for {set place [expr {$track_offset($layer) + ceil(($low - $track_offset($layer)) / $track_pitch($layer)) * $track_pitch($layer)}]} \
      {$place <= $high} {set place [expr {$place + $track_pitch($layer)}]} {
    set free 1
    foreach range $ranges {
      if {$place > [lindex $range 0] - 0.06 && $place < [lindex $range 1] + 0.06} {
        set free 0
        break
      }
    }
    incr count $free
  }
  return $count
}
