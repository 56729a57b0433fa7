include = ["signoff/voghera_enc.limits.toml", "signoff/voghera_enc.common.toml"]
design = "build/eco1/src/design.json"

# Release 1.2: release 1.1 with groups of spare cells for later metal-only changes, added to its
# routed database before fill (make spares). The netlist is that of release 1.1.
[files]
synth = "build/eco1/synth/1_synth.v"
def = "build/spares/6_final.def"
gds = "build/spares/6_final.gds"

# Against release 1.1's routed database before fill. Spare cells, their tie cells and tie nets
# are all named spare_*.
[frozen]
start = "build/eco1/5_5_repair.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "netlist", "clock_tree"]
except = ["spare_*"]
reason = "The spare cells and their tie cells serve no function of the release and are all named spare_*. Their inputs and the spare flops' clock pins are on new tie nets of their own group; no release cell, net or clock sink changes."

# SIZE OF THE CHANGE
# Bounds derived in the run record of release 1.2 (runs/spares.rst): 33 groups of 18 spare cells
# and 3 tie cells; 99 tie nets and the 45 release nets that the router moved aside for them.
[[goal]]
figure = "cells_added"
max = 693

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 144
