include = ["signoff/voghera_enc.limits.toml", "signoff/voghera_enc.common.toml", "signoff/voghera_enc_eco1.frozen.toml"]
design = "build/eco1/src/design.json"

# Release 1.1: release 1.0 with the dropped-tile counters, made as a functional ECO on its
# routed database (make eco1). The netlist is that of the patched RTL.
[files]
synth = "build/eco1/synth/1_synth.v"
def = "build/eco1/6_final.def"
gds = "build/eco1/6_final.gds"

# SIZE OF THE ECO
# Bounds derived in the run record of the ECO (runs/eco1.rst): the cones of the changed and new
# registers with room for the repair's buffers, and no start cell moved or resized.
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "nets_rerouted"
max = 1600

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
