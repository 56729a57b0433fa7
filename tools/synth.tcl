# SETTINGS
set top $::env(DESIGN_TOP)
set report_prefix $::env(REPORT_PREFIX)
set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# Flops with only a Q output have no scan twin, so every register maps to a QN flop that the scan swap can replace.
set_dont_use [concat $::env(DONT_USE_CELLS) {DFFHQx4_* DFFLQx4_* SDF*}]

# REGISTERS
# Keep every register under its own name and polarity, so the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$::env(RTL_FILES)
link_design

# Clock gates instantiated by the RTL stay as written, always-enabled ones included.
set clock_gates [get_cells -hierarchical * -filter "ref_name =~ ICG*" -quiet]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# The low-threshold cells leak most and may make up at most a quarter of the cells. A higher
# price on leakage than the default keeps their share well under that.
set_layout_estimate -figures {leak_price 0.15}

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# CLOCK GATES
# A group of at least eight registers that shares a load enable gets a clock gate. The enable
# is the condition under which the registers take a new value, so a synchronous reset that
# they obey opens the gate too.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

# The scan swap after synthesis gives every flop about 20 ps more setup time, so synthesis
# aims at a core clock 20 ps shorter than the constraints: their setup uncertainty at the grade
# that CCLK_GRADE names (18 ps at 1.11 GHz, 16 ps at 1.25 GHz) and 20 ps more.
if {[info exists ::env(CCLK_GRADE)] && $::env(CCLK_GRADE) eq "1250"} {
  set_clock_uncertainty -setup 36 [get_clocks cclk]
} else {
  set_clock_uncertainty -setup 38 [get_clocks cclk]
}

# SYNTHESIS
synthesize
report_results > ${report_prefix}results.rpt
report_cell_usage > ${report_prefix}cells.rpt
report_design_area > ${report_prefix}area.rpt
report_checks -path_count 20 > ${report_prefix}paths.rpt
write_register_record ${report_prefix}registers.tsv
write_netlist $::env(NETLIST)
