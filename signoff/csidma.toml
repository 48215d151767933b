include = ["signoff/csidma.limits.toml", "signoff/csidma.bumps.toml", "signoff/csidma.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/csidma.v"
def = "build/flow/layout/final.def"
gds = "build/flow/layout/final.gds"
