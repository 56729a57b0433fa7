include = ["signoff/voghera_enc.limits.toml", "signoff/voghera_enc.common.toml"]
design = "build/eco2/src/design.json"

# Release 1.3: release 1.2 with the LOSSLESS bit, wired from its spare cells in metal alone
# (make eco2). The netlist is that of the patched RTL.
[files]
synth = "build/eco2/synth/1_synth.v"
def = "build/eco2/6_final.def"
gds = "build/eco2/6_final.gds"

# Against release 1.2's final database. The change is routed on M2 to M4, and every metal and
# via layer above M4 is held.
[frozen]
start = "build/spares/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["spare_g32_sdf_0"]
reason = "spare_g32_sdf_0 is the LOSSLESS register. Its clock pin leaves its tie net and joins the nearest cclk leaf, clknet_leaf_27_cclk_tap_4, so the clock tree gains that sink; no clock cell or other sink changes."

# SIZE OF THE CHANGE
# Bounds derived in the run record of release 1.3 (runs/eco2.rst): 8 new nets, the 8 release
# nets that the change cuts or joins, and the 4 tie nets that give up spare inputs.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20
