source flow/config.tcl
source flow/checks.tcl
set stage_input $::env(STAGE_INPUT)
source flow/open_design.tcl
set stage_output $::env(STAGE_OUTPUT)

# SCAN ENABLE
set enable_port [$block findBTerm $scan_enable_port]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

# FLOP SWAP
# Plain flops become the scan flop of the same edge, drive and threshold. Both have only QN, so
# the function is unchanged and the chains invert at every stage. Synchronizer flops are left
# plain and off the chains.
proc is_synchronizer {inst} {
  foreach pattern $::synchronizer_patterns {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

set swapped 0
set kept {}
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {^(ICG|SDF)} $master_name]} continue
  if {[is_synchronizer $inst]} {
    lappend kept $name
    continue
  }
  if {![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    lappend refused "$name ($master_name)"
    continue
  }
  set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_$suffix]
  set scan_flop [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
  }
  [$scan_flop findITerm SE] connect $enable_net
  set region [$inst getRegion]
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
if {[llength $refused]} {
  error "scan: [llength $refused] flops have no scan twin, such as [lrange $refused 0 4]"
}
puts "scan: $swapped flops swapped, [llength $kept] synchronizer flops kept off the chains"

# CLOCK GATES OF SYNTHESIS
# Synthesis ties the test enable of the gates that it adds low. In shift every register must
# be clocked, so those gates open on scan_enable, as the RTL's own gates do.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL" || $net eq $enable_net} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] }
  }
  if {$driver eq "" || ![string match TIELO* [$driver getName]]} continue
  $test_enable disconnect
  $test_enable connect $enable_net
  incr opened
}
puts "scan: $opened clock gates of synthesis take scan_enable as test enable"

global_connect
check_supplies $block $supply_nets

write_db $stage_output.odb
write_def $stage_output.def
