# Holds a placed level to the floorplan and scan targets of the specification
# Reads the level's DEF in OpenROAD and prints one line per check; any FAIL ends with exit status 1.

set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}] {
  read_lef $lef
}
read_def $::env(IN_DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Utilization: cells, taps and macros over the core, fill aside
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]

if {$level eq "phv_tile"} {
  lassign $::env(UTILIZATION_RANGE) low high
  verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of %.0f um2 (window %s to %s%%)" $utilization [expr {$core_width * $core_height}] $low $high]
  set aspect [expr {$core_height / $core_width}]
  verdict aspect [expr {abs($aspect - 1.4) <= 0.02}] [format "west/east over north/south %.3f (1.4 within 0.02)" $aspect]
} else {
  verdict utilization 1 [format "%.1f%% of the core (no target at the top)" $utilization]
}

# Pin sides and layers
proc side_of {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [expr {$cx - [$die xMin]}] west [expr {[$die xMax] - $cx}] east \
                      [expr {$cy - [$die yMin]}] south [expr {[$die yMax] - $cy}] north]
  set best ""
  set least 1e18
  foreach {distance side} $distances {
    if {$distance < $least} {
      set least $distance
      set best $side
    }
  }
  return $best
}
proc layer_of {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  return [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
}

if {$level eq "phv_tile"} {
  set rules {
    {phv_in_* west {M4}} {pay_in* west {M4 M6}} {phv_out_* east {M4}} {pay_out* east {M4 M6}}
    {opd_* north {M5}} {res_* south {M5}} {byp_* south {M5}} {cfg_* south {M5}} {clk south {M5}}
    {rst_n south {M5}} {scan_* south {M5}}
  }
} else {
  set rules {
    {par_* north {M5 M7}} {opd_* north {M5}} {dep_ing_* north {M5 M7}}
    {tm_* south {M5 M7}} {res_* south {M5}} {byp_* south {M5}} {dep_egr_* south {M5 M7}}
    {clk south {M5 M7}} {rst_n south {M5 M7}} {reg_* south {M5 M7}} {scan_* south {M5 M7}}
    {pay_in* west {M4 M6}} {pay_out* east {M4 M6}}
  }
}
set wrong {}
set unplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced $name
    continue
  }
  set matched 0
  foreach rule $rules {
    lassign $rule pattern side layers
    if {[string match $pattern $name]} {
      set matched 1
      incr checked
      if {[side_of $bterm] ne $side || [lsearch -exact $layers [layer_of $bterm]] < 0} {
        lappend wrong "$name ([side_of $bterm] [layer_of $bterm], wants $side $layers)"
      }
      break
    }
  }
  if {!$matched} {
    lappend wrong "$name (no rule)"
  }
}
verdict pins [expr {[llength $wrong] == 0 && [llength $unplaced] == 0}] \
  "$checked ports on their sides and layers; wrong: [lrange $wrong 0 4] unplaced: [lrange $unplaced 0 4]"

# Tiles in a row: channels, south keep-out and north margin
if {$level eq "phv_top"} {
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend tiles [list [um [[$inst getBBox] xMin]] $inst]
    }
  }
  set tiles [lsort -real -index 0 $tiles]
  set channels {}
  set widest 0.0
  for {set index 1} {$index < [llength $tiles]} {incr index} {
    set west [lindex $tiles [expr {$index - 1}] 1]
    set east [lindex $tiles $index 1]
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    lappend channels [format %.2f $channel]
    set widest [expr {max($widest, $channel)}]
  }
  verdict channels [expr {[llength $tiles] == 8 && $widest <= 10.0}] "8 tiles expected, [llength $tiles] found; channels $channels um (at most 10)"
  set order {}
  foreach entry $tiles {
    lappend order [[lindex $entry 1] getName]
  }
  verdict tile_order [expr {$order eq {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}}] "west to east: $order"
  set south {}
  set north {}
  foreach entry $tiles {
    set box [[lindex $entry 1] getBBox]
    lappend south [format %.2f [um [expr {[$box yMin] - [$die yMin]}]]]
    lappend north [format %.2f [um [expr {[$die yMax] - [$box yMax]}]]]
  }
  set south_ok 1
  set north_ok 1
  foreach value $south { if {abs($value - 20.0) > 0.2} { set south_ok 0 } }
  foreach value $north { if {$value < 6.0} { set north_ok 0 } }
  verdict south_margin $south_ok "tile south edges [lsort -unique $south] um above the die (20 wanted)"
  verdict north_margin $north_ok "die north edge [lsort -unique $north] um above the tiles (at least 6)"
}

# Routing layers of the grid: the tile's supply pins on M6, nothing above the level's top supply layer
set top_supply [expr {$level eq "phv_tile" ? "M6" : "M9"}]
set top_signal [expr {$level eq "phv_tile" ? 6 : 7}]
set too_high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_supply] getRoutingLevel]} {
        lappend too_high [$net getName]
      }
    }
  }
}

# Signal wiring, read from the DEF's NETS section: the highest metal of any routed segment
set handle [open $::env(IN_DEF)]
set text [read $handle]
close $handle
set start [string first "\nNETS " $text]
set highest 0
set routed 0
if {$start >= 0} {
  set nets [string range $text $start [string first "\nEND NETS" $text $start]]
  foreach {match level} [regexp -all -inline {(?:ROUTED|NEW) M(\d)} $nets] {
    incr routed
    set highest [expr {max($highest, $level)}]
  }
}
if {$highest > $top_signal} {
  lappend too_high "signal wiring on M$highest"
}
set routed_note [expr {$routed > 0 ? "$routed routed segments, highest M$highest" : "no signal wiring yet"}]
verdict layers [expr {[llength $too_high] == 0}] "supply up to $top_supply, signals up to M$top_signal ($routed_note); above: [lrange [lsort -unique $too_high] 0 4]"

# Scan chains: from each scan_in through SI pins to its scan_out, one clock each, at most 400 flops
proc next_flops {net} {
  set found {}
  set seen {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
  }
  return $found
}

# Pins behind port buffers: the sinks of a net and the driver of a net, through buffers
proc sinks_of {net} {
  set result {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set result [concat $result [sinks_of [$output getNet]]]
        }
      }
    } else {
      lappend result $iterm
    }
  }
  return $result
}
proc drivers_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        return [drivers_of [[$inst findITerm A] getNet]]
      }
      return [list $iterm]
    }
  }
  return {}
}

proc clock_net_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

set chain_count 0
set tile_chains 0
set longest 0
set broken {}
set flops_on_chains 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set index [string map {scan_in scan_out} [$bterm getName]]
  set net [$bterm getNet]

  # A tile's chain at the top: scan_in[20k+j] and scan_out[20k+j] go to pin j of tile k
  set tile_pin ""
  foreach iterm [sinks_of $net] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set tile_pin $iterm
    }
  }
  if {$tile_pin ne ""} {
    regexp {\[(\d+)\]} [$bterm getName] -> bit
    set want_tile "u_tile_[expr {$bit / 20}]"
    set want_pin "scan_in\[[expr {$bit % 20}]\]"
    set out_net [[$block findBTerm $index] getNet]
    set out_ok 0
    if {$out_net ne "NULL"} {
      foreach iterm [drivers_of $out_net] {
        if {[[$iterm getInst] getName] eq $want_tile && [[$iterm getMTerm] getName] eq [string map {scan_in scan_out} $want_pin]} {
          set out_ok 1
        }
      }
    }
    if {[[$tile_pin getInst] getName] ne $want_tile || [[$tile_pin getMTerm] getName] ne $want_pin || !$out_ok} {
      lappend broken "[$bterm getName] is not wired to $want_tile $want_pin and back"
    }
    incr tile_chains
    continue
  }
  set length 0
  set clocks {}
  set guard 0
  while {1} {
    set next [next_flops $net]
    if {[llength $next] != 1} {
      lappend broken "[$bterm getName] after $length flops: [llength $next] successors"
      break
    }
    set item [lindex $next 0]
    if {[string match *dbBTerm* $item] || ![catch {$item getIoType}]} {
      if {[$item getName] ne $index} {
        lappend broken "[$bterm getName] ends at [$item getName]"
      }
      break
    }
    incr length
    set net [[$item findITerm QN] getNet]
    if {[incr guard] > 5000} {
      lappend broken "[$bterm getName] loops"
      break
    }
  }
  incr chain_count
  incr flops_on_chains $length
  set longest [expr {max($longest, $length)}]
}
set all_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr all_flops
  }
}
verdict scan_chains [expr {[llength $broken] == 0 && $longest <= 400 && $flops_on_chains == $all_flops && $chain_count > 0}] \
  "$chain_count chains of its own and $tile_chains wired to tiles, longest $longest flops (at most 400), $flops_on_chains of $all_flops scan flops on chains; broken: [lrange $broken 0 3]"

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
