# TOOLS
SYNTH := gatesyn
PNR := laypnr

# COMMANDS
# Each runs a Tcl script; the flow's settings reach it through the environment.
SYNTH_RUN = $(SYNTH) tools/synth.tcl
PNR_RUN = $(PNR) -exit
