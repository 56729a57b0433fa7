# DESIGN
# The block-level run of the sign-off, again at one corner: its netlist, its parasitics and the
# constraints as it read them, which it writes in ns.
set corner $::env(CORNER)
set run $::env(SIGNOFF_RUN)
set spef $run/parasitics/$corner.spef
set sdc_file $run/timing/$::env(MODE)/$corner/effective.sdc
foreach input [list $::env(NETLIST) $spef $sdc_file {*}$::env(LIB_FILES)] {
  if {![file readable $input]} {
    puts "FAIL $input is missing"
    exit 1
  }
}
define_corners $corner
foreach lib $::env(LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_spef -corner $corner $spef
set_cmd_units -time ns -capacitance fF
read_sdc $sdc_file
set_cmd_units -time ps -capacitance fF

# FIGURES
source [file join [file dirname [info script]] handoff_figures.tcl]
set figures [timing_figures [list $corner]]
write_figures $figures $::env(FIGURES)
puts "handoff block $corner: [llength [lsearch -all [dict keys $figures] port*]] port figures in $::env(FIGURES)"
