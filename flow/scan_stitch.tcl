# Scan chains stitched by location after global placement
# Each clock domain gets its own chains, so no chain needs a lockup latch. Flops are cut into vertical
# strips of equal count; a chain runs up the west half of its strip and back down the east half, so it
# starts and ends at the south edge where the scan ports are. A synchronizer's two flops stay adjacent
# and in order, so that no chain ends on a first stage.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The clock port behind a clock pin, through gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        foreach pin {CLK A} {
          set input [$inst findITerm $pin]
          if {$input ne "NULL" && $input ne ""} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops by clock domain; synchronizer pairs travel as one unit
# A synchronizer's stages are named NAME.first and NAME.second after synthesis.
set followers [dict create]
set by_name [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set by_name [$inst getName] $inst
  }
}
dict for {name inst} $by_name {
  if {[regexp {^(.*sync)\.first(.*)$} $name -> prefix suffix]} {
    set partner [string map {.first .second} $name]
    if {[dict exists $by_name $partner]} {
      dict set followers $name [dict get $by_name $partner]
    } else {
      error "scan stitch: no second stage beside $name"
    }
  }
}
set units_by_domain [dict create]
set second_stages [dict values $followers]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[lsearch -exact $second_stages $inst] >= 0} {
    continue
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  set unit [list $inst]
  if {[dict exists $followers [$inst getName]]} {
    lappend unit [dict get $followers [$inst getName]]
  }
  dict lappend units_by_domain $domain $unit
}

# Chains per domain, from the environment: "clk 20" or "clk 14 reg_clk 1"
set chain_plan $::env(SCAN_CHAINS)
set port_index 0
if {[info exists ::env(SCAN_FIRST_BIT)]} {
  set port_index $::env(SCAN_FIRST_BIT)
}

# Every scan port gets a buffer of its own, as every other port does in placement
proc port_buffer {name input output} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set base [string map {[ _ ] ""} $name]
  set buffer [odb::dbInst_create $block $master "${base}_buffer"]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set base [string map {[ _ ] ""} $name]
    set net [odb::dbNet_create $block "${base}_port"]
    $bterm connect $net
  }
  set base [string map {[ _ ] ""} $name]
  set inner [odb::dbNet_create $block "${base}_inner"]
  port_buffer $name $net $inner
  return $inner
}

# Removes a net that nothing reads, with the cells that drive only it, back to the tie cells
proc remove_unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unread $input
  }
}

# A scan output port takes the last flop's QN net in place of the constant that synthesis gave it
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_unread $old
  }
  set base [string map {[ _ ] ""} $name]
  set outer [odb::dbNet_create $block "${base}_port"]
  $bterm connect $outer
  port_buffer $name $net $outer
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set longest 0
foreach {domain chains} $chain_plan {
  if {![dict exists $units_by_domain $domain]} {
    error "scan stitch: no flops on clock $domain"
  }
  set units [dict get $units_by_domain $domain]
  set units [lsort -integer -command {apply {{a b} {
    expr {[lindex [location [lindex $a 0]] 0] - [lindex [location [lindex $b 0]] 0]}}}} $units]
  set flops 0
  foreach unit $units {
    incr flops [llength $unit]
  }
  set per_chain [expr {int(ceil($flops / double($chains)))}]
  if {$per_chain > 400} {
    error "scan stitch: $flops flops on $domain need more than $chains chains of 400"
  }
  set strip {}
  set strip_flops 0
  set strips {}
  foreach unit $units {
    lappend strip $unit
    incr strip_flops [llength $unit]
    if {$strip_flops >= $per_chain && [llength $strips] < $chains - 1} {
      lappend strips $strip
      set strip {}
      set strip_flops 0
    }
  }
  lappend strips $strip
  while {[llength $strips] < $chains} {
    lappend strips {}
  }

  # Strips run west to east; their ports are taken in the order of the scan_in pins' x
  set indices {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bit [expr {$port_index + $chain}]
    set bpins [[$block findBTerm "scan_in\[$bit\]"] getBPins]
    set x 0
    if {[llength $bpins] > 0} {
      set x [[[lindex $bpins 0] getBBox] xMin]
    }
    lappend indices [list $bit $x]
  }
  set indices [lsort -integer -index 1 $indices]
  set strip_number 0

  foreach strip $strips {
    set bit [lindex $indices $strip_number 0]
    incr strip_number
    set xs {}
    foreach unit $strip {
      lappend xs [lindex [location [lindex $unit 0]] 0]
    }
    set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set up {}
    set down {}
    foreach unit $strip {
      if {[lindex [location [lindex $unit 0]] 0] < $middle} {
        lappend up $unit
      } else {
        lappend down $unit
      }
    }
    set order [concat \
      [lsort -integer -command {apply {{a b} {expr {[lindex [location [lindex $a 0]] 1] - [lindex [location [lindex $b 0]] 1]}}}} $up] \
      [lsort -integer -decreasing -command {apply {{a b} {expr {[lindex [location [lindex $a 0]] 1] - [lindex [location [lindex $b 0]] 1]}}}} $down]]

    set previous [port_net "scan_in\[$bit\]"]
    set length 0
    foreach unit $order {
      foreach inst $unit {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
        incr length
      }
    }
    drive_port "scan_out\[$bit\]" $previous
    puts "scan chain $bit on $domain: $length flops"
    set longest [expr {max($longest, $length)}]
  }
  incr port_index $chains
}
puts "scan stitch: longest chain $longest flops"
