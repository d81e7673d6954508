# Plain flops become scan flops of the same drive, shift enable on scan_en
# DFFHQN and SDFH share D, CLK and QN, so the nets carry over. The reset synchronizers' flops
# (DFFASRHQN) are a different cell and stay off the chains.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set old_master [[$inst getMaster] getName]
  regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $old_master -> drive flavour
  set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL" && $net ne ""} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"
