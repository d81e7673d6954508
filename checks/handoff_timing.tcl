# Hand-off views of one level timed in a fresh session, one mode and corner, against the sign-off's worst slack

package require json

set level $::env(LEVEL)
set handoff $::env(HANDOFF)
set report_file $::env(SIGNOFF_REPORT)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Tolerance
# Both sessions read the tile through the same Liberty, so the abstract's own error cancels. The difference comes
# from the extraction, because the hand-off SPEF is the layout tool's, with 8 to 9% more wire capacitance than
# sign-off's and no via resistance, and from the register that each tool picks near the mean clock arrival for the
# port budgets. At func SS the 1000 endpoints with the least slack at sign-off read -8.6 to +5.1 ps apart on the top
# and -4.7 to +4.1 ps on the tile. A wrong period or a clock arrival from another corner moves the worst slack by
# tens of ps.
set tolerance 10.0

proc require {args} {
  foreach file $args {
    if {![file isfile $file] || [file size $file] == 0} {
      error "missing $file"
    }
  }
}

# Sign-off's slack items of one mode and corner, in ps
# The worst of the items of one side must be the report's own figure for that mode and corner, or the items were
# not read as meant.
proc signoff_slacks {report_file mode corner} {
  set report [read_report $report_file]
  set worst {setup {} hold {}}
  set paths {setup {} hold {}}
  if {![dict exists $report checks slack items]} {
    error "$report_file has no slack items"
  }
  foreach item [dict get $report checks slack items] {
    if {![regexp {^([a-z_]+)/([a-z]+)/([A-Z]+)$} [dict get $item name] -> kind item_mode item_corner]} {
      error "$report_file: slack item '[dict get $item name]' is not KIND/MODE/CORNER"
    }
    if {$item_mode ne $mode || $item_corner ne $corner} continue
    if {[string match *setup $kind] || $kind eq "recovery"} {
      set side setup
    } elseif {[string match *hold $kind] || $kind eq "removal"} {
      set side hold
    } else {
      continue
    }
    if {![regexp {^(-?[0-9.]+(?:e-?[0-9]+)?) ns \([^)]*\), (.*)$} [dict get $item text] -> slack path]} {
      error "$report_file: no slack in '[dict get $item text]'"
    }
    set slack [expr {1000.0 * $slack}]
    if {[dict get $worst $side] eq "" || $slack < [dict get $worst $side]} {
      dict set worst $side $slack
      dict set paths $side $path
    }
  }
  foreach side {setup hold} {
    set figure ${side}_slack_${mode}_${corner}_ns
    if {[dict get $worst $side] eq ""} {
      error "$report_file has no $side item for $mode $corner"
    }
    if {![dict exists $report figures $figure]} {
      error "$report_file has no figure $figure"
    }
    # Items carry five significant digits, figures six decimals
    set stated [expr {1000.0 * [dict get $report figures $figure]}]
    if {abs($stated - [dict get $worst $side]) > 0.05 * max(1.0, abs($stated) / 100.0)} {
      error "$report_file: worst $side item [dict get $worst $side] ps is not the figure $figure ($stated ps)"
    }
    dict set worst $side $stated
  }
  list $worst $paths
}

proc read_report {report_file} {
  require $report_file
  set stream [open $report_file]
  set text [read $stream]
  close $stream
  if {[catch {json::json2dict $text} report]} {
    error "$report_file is no JSON report: $report"
  }
  return $report
}

# Sources of the hand-off against the sign-off's inputs
# A report of another layout says nothing of these views, so every source that both name must have the same
# content, and the level's DEF must be among them.
proc same_sources {report_file manifest level} {
  require $manifest
  set report [read_report $report_file]
  if {![dict exists $report inputs]} {
    error "$report_file lists no inputs"
  }
  set inputs [dict get $report inputs]
  set stream [open $manifest]
  set compared {}
  foreach line [split [read $stream] \n] {
    if {![regexp {^([0-9a-f]{64})\s+\*?(\S+)$} $line -> hash path]} continue
    if {![dict exists $inputs $path]} continue
    if {[dict get $inputs $path] ne $hash} {
      error "$report_file judged another $path than the hand-off's (sha256 [string range [dict get $inputs $path] 0 11] against [string range $hash 0 11])"
    }
    lappend compared $path
  }
  close $stream
  if {![llength [lsearch -all -inline $compared */$level/final.def]]} {
    error "$report_file and $manifest share no $level/final.def, so the report may be of another layout"
  }
  return $compared
}

# Summary over every mode and corner, against the report's figures for the whole level
if {[info exists ::env(SUMMARY)]} {
  set label "handoff_timing $level"
  if {[catch {
    set report [read_report $report_file]
    set fresh {setup {} hold {}}
    set sessions 0
    foreach name [dict keys [dict get $report figures]] {
      if {![regexp {^setup_slack_([a-z]+)_([A-Z]+)_ns$} $name -> mode corner]} continue
      set result $report_dir/$mode/$corner/worst.tsv
      require $result
      set stream [open $result]
      set values [read $stream]
      close $stream
      if {![regexp {^setup\t(\S+)\thold\t(\S+)} $values -> setup hold]} {
        error "$result holds no worst slack"
      }
      foreach side {setup hold} value [list $setup $hold] {
        if {[dict get $fresh $side] eq "" || $value < [dict get $fresh $side]} {
          dict set fresh $side $value
        }
      }
      incr sessions
    }
    if {!$sessions} {
      error "$report_file has no setup_slack_MODE_CORNER_ns figure"
    }
    set failed 0
    foreach side {setup hold} {
      if {![dict exists $report figures ${side}_slack_ns]} {
        error "$report_file has no figure ${side}_slack_ns"
      }
      set stated [expr {1000.0 * [dict get $report figures ${side}_slack_ns]}]
      set difference [expr {[dict get $fresh $side] - $stated}]
      set verdict [expr {abs($difference) <= $tolerance ? "agrees" : "differs"}]
      puts [format "%s: worst %s over %d sessions %.1f ps, sign-off %.1f ps, %+.1f ps %s" \
              $label $side $sessions [dict get $fresh $side] $stated $difference $verdict]
      if {$verdict eq "differs"} {
        set failed 1
      }
    }
    if {$failed} {
      error [format "the worst slack differs from sign-off's by more than %.1f ps" $tolerance]
    }
  } error]} {
    puts "FAIL $label: $error"
    exit 1
  }
  puts "PASS $label"
  exit 0
}

set mode $::env(MODE)
set corner $::env(CORNER)
set label "handoff_timing $level $mode $corner"
set session_dir $report_dir/$mode/$corner
file mkdir $session_dir
file delete $session_dir/worst.tsv

if {[catch {

# Inputs
set netlist $handoff/$level.v
set spef $handoff/${level}_$corner.spef
set sdc $handoff/${level}_${mode}_$corner.sdc
set macro_libraries [expr {$level eq "phv_top" ? [list $handoff/phv_tile_$corner.lib] : {}}]
require $netlist $spef $sdc {*}$macro_libraries
same_sources $report_file $handoff/sources.sha256 $level
lassign [signoff_slacks $report_file $mode $corner] signoff paths

# Libraries
# The kit's libraries come first, because the first Liberty read sets the session's units.
set libraries [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_2*.lib*]
if {[llength $libraries] != 10} {
  error "expected 10 Liberty files for $corner, found [llength $libraries]"
}
foreach library [concat $libraries $macro_libraries] {
  read_liberty $library
}

# Netlist, constraints and parasitics
read_verilog $netlist
link_design $level
read_sdc $sdc
read_spef $spef
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Clock gates in shift
# With the kit's Liberty, a clock gate whose test enable is held at 1 passes no rising edge in this timer, so the
# registers behind it would go untimed in shift. Sign-off mends the Liberty instead. Holding the test enables at 0
# here leaves the gates open to both edges, and scan_en still holds every scan mux.
set test_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] \
                    -filter "lib_pin_name == SE"]
if {[llength $test_enables]} {
  set_case_analysis 0 $test_enables
}

# Annotation
# Every driver with a load must have parasitics. Constant outputs of a tile that nothing reads have no wire.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set stream [open $session_dir/annotation.rpt w]
puts $stream $annotation
close $stream
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "no annotation count in $session_dir/annotation.rpt"
}
set bare {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : {}}]
  if {[llength $pin] && ![llength $net]} continue
  if {[llength $net] && ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} continue
  lappend bare $name
}
if {[llength $bare]} {
  error "[llength $bare] drivers with a load have no parasitics, [lindex $bare 0] first; see $session_dir/annotation.rpt"
}

# Worst slack
set fresh [dict create setup [worst_slack -max] hold [worst_slack -min]]
set fresh_paths {}
foreach side {setup hold} delay {max min} {
  set worst [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $worst] || ![string is double -strict [dict get $fresh $side]]} {
    error "no constrained $side path"
  }
  set worst [lindex $worst 0]
  dict set fresh_paths $side "[get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 3 > $session_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 3 > $session_dir/hold.rpt
set stream [open $session_dir/worst.tsv w]
puts $stream "setup\t[dict get $fresh setup]\thold\t[dict get $fresh hold]"
close $stream

} error]} {
  puts "FAIL $label: $error"
  exit 1
}

# Verdict
set failed 0
foreach side {setup hold} {
  set difference [expr {[dict get $fresh $side] - [dict get $signoff $side]}]
  set verdict [expr {abs($difference) <= $tolerance ? "agrees" : "differs"}]
  puts [format "%s: worst %s %.1f ps (%s), sign-off %.1f ps (%s), %+.1f ps %s" $label $side \
          [dict get $fresh $side] [dict get $fresh_paths $side] [dict get $signoff $side] [dict get $paths $side] \
          $difference $verdict]
  if {$verdict eq "differs"} {
    set failed 1
  }
}
if {$failed} {
  puts [format "FAIL %s: differs from sign-off by more than %.1f ps; paths in %s" $label $tolerance $session_dir]
  exit 1
}
puts "PASS $label"
