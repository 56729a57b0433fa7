# SLACK BY CORNER
set corner_report [open ${report_prefix}corners.rpt w]
foreach scene {slow fast} {
  puts $corner_report [format "%-4s setup wns %7.1f ps, tns %9.1f ps, hold wns %7.1f ps, tns %9.1f ps" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
close $corner_report
