include = ["signoff/voghera_enc.limits.toml", "signoff/voghera_enc.common.toml"]
design = "build/eco3/src/design.json"

# Release 1.4: release 1.3 with the LOSSLESS register stitched into a cclk scan chain by metal
# alone (make eco3). The RTL is that of release 1.3, so the netlist is release 1.3's; the
# patch changes the bench only.
[files]
synth = "build/eco2/synth/1_synth.v"
def = "build/eco3/6_final.def"
gds = "build/eco3/6_final.gds"

# Against release 1.3's final database. The change is routed on M2 to M4, and every metal and
# via layer above M4 is held.
[frozen]
start = "build/eco2/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

# SIZE OF THE CHANGE
# Bounds derived in the run record of release 1.4 (runs/eco3.rst): the release net that loses
# a scan link, the LOSSLESS register's output net that takes it, the scan-enable leaf that
# gains the register, and the tie net that gives up its scan pins.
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
max = 4
