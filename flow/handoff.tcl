set top $::env(DESIGN_TOP)
set view $::env(HANDOFF_VIEW)
set stage_output $::env(STAGE_OUTPUT)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# Timing views take the libraries of their own corner only. With several corners loaded, every
# view gets the slow corner's clock-to-output.
if {$view ne "lef"} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

read_db $::env(STAGE_INPUT)
set_thread_count $::env(THREADS)

# ABSTRACT
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $stage_output.lef
  exit
}

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_output.spef
read_spef $stage_output.spef

# CONSTRAINTS
source flow/checks.tcl
set ::clock_tree_built 1
read_constraints_strictly $::env(SDC_FILE)

# TIMING MODEL
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${top}_$view -cell_name $top $stage_output.lib
