# TOOLS
SYNTH := gatesyn
PNR := laypnr

# COMMANDS
# Each runs a Tcl script; the flow's settings reach it through the environment.
SYNTH_RUN = $(SYNTH) tools/synth.tcl
PNR_RUN = $(PNR) -exit

# SIMULATION
# A unit bench compiles and runs in one call, which exits 1 on $error or a failed assertion.
SIM := poppy
SIM_RUN = $(SIM) sim --seed 1 --threads $(THREADS) --build-threads $(THREADS)

# The checks' testbenches name their top after this, and netlists run the kit's cell models
# without their specify blocks.
SIM_CHECK = $(SIM_RUN) --timescale 1ns/1ps --top
SIM_NETLIST := -nospecify

# EQUIVALENCE
# Writes the reference and the job, then runs the check in the real folder of EQUIV_DIR.
EQUIV_RUN = tools/equiv.sh
