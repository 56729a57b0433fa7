include = ["signoff/voghera_enc.limits.toml", "signoff/voghera_enc.common.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"
