include = ["signoff/voghera_enc.limits.toml", "signoff/voghera_enc.common.toml"]
design = "design.json"

# MODES
# The functional constraints at their default grade, 1.11 GHz
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"
