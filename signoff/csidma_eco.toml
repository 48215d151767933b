# The metal-only change rehearsed on the release's routed database
include = ["signoff/csidma.limits.toml", "signoff/csidma.bumps.toml", "signoff/csidma.common.toml"]
design = "build/flow/eco_metal/design.json"

[files]
synth = "build/flow/eco_metal/synth/csidma.v"
def = "build/flow/eco_metal/layout/final.def"
gds = "build/flow/eco_metal/layout/final.gds"

[frozen]
start = "build/flow/layout/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change: the patch is made from spare cells placed in the release, and only their nets are routed again"
