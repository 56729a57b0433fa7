include = ["signoff/voghera_enc_1250.limits.toml", "signoff/voghera_enc.common.toml"]
design = "design_1250.json"

# MODES
# The functional constraints at the 1.25 GHz grade: cclk's period, its setup uncertainty and
# the bound on crossings follow CCLK_GRADE. Scan shift does not depend on the grade.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CCLK_GRADE = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"
