# SUMMARY
set cell_count 0
set slvt_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cell_count
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match *_SL [$master getName]]} { incr slvt_count }
}
set summary [open ${report_prefix}timing_summary.rpt w]
puts $summary [format "setup wns %.1f ps, tns %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts $summary [format "hold wns %.1f ps, tns %.1f ps" [worst_slack -min] [total_negative_slack -min]]
puts $summary [format "cells %d, %.0f um2, SLVT %.1f%%" $cell_count $cell_area [expr {100.0 * $slvt_count / $cell_count}]]
close $summary

# PATHS
report_checks -path_delay max -group_path_count 3 -format end > ${report_prefix}timing_groups.rpt
report_checks -path_delay min -group_path_count 3 -format end >> ${report_prefix}timing_groups.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > ${report_prefix}timing_paths.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
