# Flat timing of phv_top with every tile copy's own netlist and parasitics, one mode and corner per session

set label "flat_timing $::env(SIGNOFF_MODE) $::env(CORNER)"
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

if {[catch {

set ::env(VIEW) flat
source [file dirname [info script]]/read_design.tcl

# Whole design
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
puts [format "%s: worst setup %.1f ps (TNS %.1f), worst hold %.1f ps (TNS %.1f)" $label $setup $setup_tns $hold $hold_tns]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $report_dir/hold.rpt

# Paths through a tile boundary
# Each filtered report searches the whole design again, so the summary is read back from the report file.
set boundary [get_pins -of_objects $tiles]
foreach delay {max min} name {setup hold} {
  set file $report_dir/boundary_$name.rpt
  report_checks -path_delay $delay -through $boundary -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} > $file
  set stream [open $file]
  set paths {}
  foreach line [split [read $stream] \n] {
    regexp {^Startpoint: (\S+)} $line -> start
    regexp {^Endpoint: (\S+)} $line -> end
    if {[regexp {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      lappend paths $slack $start $end
    }
  }
  close $stream
  if {![llength $paths]} {
    error "no $name path through a tile boundary in $file"
  }
  puts [format "%s: worst %s through a tile boundary %.1f ps, paths in %s" $label $name [lindex $paths 0] $file]
  foreach {slack start end} [lrange $paths 0 29] {
    puts [format "  %8.1f  %s -> %s" $slack $start $end]
  }
}

} error]} {
  puts "FAIL $label: $error"
  exit 1
}

# Verdict
set pending [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
set listed 0
if {[file isfile $pending]} {
  set stream [open $pending]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*flat_timing(\s|$)} $line]} {
      set listed 1
    }
  }
  close $stream
}
set worst [expr {min($setup, $hold)}]
if {$worst >= 0} {
  puts "PASS $label"
} elseif {$listed} {
  puts [format "OPEN %s: %.1f ps, listed in %s" $label $worst $pending]
} else {
  puts [format "FAIL %s: %.1f ps, not listed in %s" $label $worst $pending]
  exit 1
}
