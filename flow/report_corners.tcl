# SLACK BY CORNER
set corner_report [open ${report_prefix}corners.rpt w]
foreach scene {slow fast} {
  puts $corner_report [format "%-4s setup wns %7.1f ps, tns %9.1f ps, hold wns %7.1f ps, tns %9.1f ps" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
close $corner_report

# HOLD AT THE SRAM INPUTS
# Hold repair keeps a wider margin there, so they are reported apart from the rest.
set sram_hold {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "direction == input"] {
  set slack [get_property $pin slack_min]
  if {[string is double -strict $slack]} { lappend sram_hold [list $slack [get_full_name $pin]] }
}
set corner_report [open ${report_prefix}corners.rpt a]
if {[llength $sram_hold]} {
  lassign [lindex [lsort -real -index 0 $sram_hold] 0] slack pin
  puts $corner_report [format "sram inputs hold wns %7.1f ps at %s, all endpoints %7.1f ps" $slack $pin [worst_slack -min]]
} else {
  puts $corner_report "sram inputs hold: no SRAM input has a hold check"
}
close $corner_report
