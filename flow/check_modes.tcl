source flow/config.tcl
source flow/checks.tcl
set stage_input $::env(STAGE_INPUT)
set ::env(SDC_FILE) $::env(SHIFT_SDC)
source flow/open_design.tcl
set report_prefix $::env(REPORT_PREFIX)

# SHIFT MODE
estimate_parasitics -placement
check_constraints ${report_prefix}check_setup.rpt
source flow/report_timing.tcl
