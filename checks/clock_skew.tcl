# Clock arrival at every register of one view (phv_tile alone, or flat) at SS in func, against the skew targets

set ::env(SIGNOFF_MODE) func
set ::env(CORNER) SS
set view $::env(VIEW)
set label "clock_skew $view"
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

if {[catch {

source [file dirname [info script]]/read_design.tcl

# Registers by clock
# Clock gates are latches and are left out, because only the flops they feed must meet the targets.
set clocks {}
foreach clock [all_clocks] {
  set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  if {[llength $pins]} {
    dict set clocks [get_name $clock] $pins
  }
}
if {![dict exists $clocks clk]} {
  error "no register on clk"
}

# Port registers
# Scan ports are held in capture in func, so their chain ends are no port registers here.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_name $port]]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_name $port]]} {
    lappend outputs $port
  }
}
set port_cells {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] \
    [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled]] {
  if {![$pin is_top_level_port]} {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# Arrivals
# The midpoint of early and late with the derates is the figure sign-off uses for port registers. The ASAP7 pins
# have separate min and max capacitances, so early and late differ even without derates, and the nominal figure
# is taken as the late arrival with the derates removed.
dict for {clock pins} $clocks {
  foreach pin $pins {
    dict set early $pin [get_property $pin arrival_min_rise]
    dict set late $pin [get_property $pin arrival_max_rise]
  }
}
unset_timing_derate
dict for {clock pins} $clocks {
  foreach pin $pins {
    dict set nominal $pin [get_property $pin arrival_max_rise]
    foreach figure [list [dict get $early $pin] [dict get $late $pin] [dict get $nominal $pin]] {
      if {![string is double -strict $figure]} {
        error "no clock arrival at [get_full_name $pin]"
      }
    }
    dict set middle $pin [expr {([dict get $early $pin] + [dict get $late $pin]) / 2}]
  }
}

# Spread of a set of register clock pins, nominal and at the derated midpoints
proc spread {pins} {
  global nominal middle
  set spreads {}
  foreach times [list $nominal $middle] {
    set values [lmap pin $pins { dict get $times $pin }]
    lappend spreads [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  }
  lappend spreads [llength $pins]
}

# Arrival table
set stream [open $report_dir/arrivals.tsv w]
puts $stream "clock\tpin\tnominal_ps\tderated_early_ps\tderated_late_ps\tport_register"
dict for {clock pins} $clocks {
  foreach pin $pins {
    set cell [get_full_name [get_cells -of_objects $pin]]
    puts $stream [format "%s\t%s\t%.2f\t%.2f\t%.2f\t%d" $clock [get_full_name $pin] [dict get $nominal $pin] \
      [dict get $early $pin] [dict get $late $pin] [dict exists $port_cells $cell]]
  }
}
close $stream

# Skew against the targets
set misses {}
proc judge {key what target pins} {
  global label misses
  lassign [spread $pins] skew derated count
  set verdict [expr {$skew <= $target ? "PASS" : "MISS"}]
  puts [format "%s %s %s: %.1f ps nominal, %.1f ps derated midpoints, over %d registers (target %g ps)" \
    $verdict $label $what $skew $derated $count $target]
  if {$skew > $target} {
    dict set misses $key 1
  }
}
if {$view eq "flat"} {
  dict for {clock pins} $clocks {
    judge skew_hierarchy "$clock across the hierarchy" 120 $pins
  }
  set own {}
  foreach pin [dict get $clocks clk] {
    if {[regexp {^(u_tile_\d+)/} [get_full_name $pin] -> tile]} {
      dict lappend copies $tile $pin
    } else {
      lappend own $pin
    }
  }
  foreach tile [lsort -dictionary [dict keys $copies]] {
    judge skew_tile "clk in $tile" 60 [dict get $copies $tile]
  }
  lassign [spread $own] skew derated count
  puts [format "INFO %s clk at the top's own registers: %.1f ps nominal, %.1f ps derated midpoints, over %d registers" \
    $label $skew $derated $count]
} else {
  judge skew_tile "clk in the tile" 60 [dict get $clocks clk]
}

# Port registers against their clock's mean arrival
# Sign-off holds them to 37 ps and judges them itself. We aim at 30 ps, so the worst are listed against that.
dict for {clock pins} $clocks {
  set times [lmap pin $pins { dict get $middle $pin }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set offsets {}
  set over 0
  foreach pin $pins {
    if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
      set offset [expr {[dict get $middle $pin] - $mean}]
      lappend offsets [list [expr {abs($offset)}] $offset [get_full_name $pin]]
      if {abs($offset) > 30} {
        incr over
      }
    }
  }
  if {![llength $offsets]} {
    continue
  }
  set ranked [lsort -decreasing -real -index 0 $offsets]
  puts [format "INFO %s %s port registers: %d, mean derated midpoint %.1f ps, worst offset %+.1f ps, %d beyond 30 ps" \
    $label $clock [llength $offsets] $mean [lindex $ranked 0 1] $over]
  foreach entry [lrange $ranked 0 9] {
    puts [format "  %+7.1f  %s" [lindex $entry 1] [lindex $entry 2]]
  }
}

} error]} {
  puts "FAIL $label: $error"
  exit 1
}

# Verdict
set pending [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
set listed {}
if {[file isfile $pending]} {
  set stream [open $pending]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(\S+)} $line -> key]} {
      lappend listed $key
    }
  }
  close $stream
}
set status 0
foreach key {skew_tile skew_hierarchy} {
  if {![dict exists $misses $key]} {
    continue
  }
  if {$key in $listed} {
    puts "OPEN $label $key: listed in $pending"
  } else {
    puts "FAIL $label $key: not listed in $pending"
    set status 1
  }
}
if {![dict size $misses]} {
  puts "PASS $label"
}
exit $status
