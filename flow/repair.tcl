# SLEW AND CAPACITANCE REPAIR
# The timer propagates no slew through a net that case analysis holds constant, so the scan
# enable's tree and the test mode nets would never be repaired, while sign-off holds them to the
# limits like every other net. The case analysis is lifted for the repair and set again to the
# functional constraints' values.
proc repair_design_all_nets {slew_margin} {
  set held [get_ports $::case_ports]
  unset_case_analysis $held
  repair_design -case_ports -slew_margin $slew_margin
  set_case_analysis 0 $held
}

# Slew and capacitance misses on every net, held ones included
proc electrical_misses {} {
  set held [get_ports $::case_ports]
  unset_case_analysis $held
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 $held
  return $misses
}
