# Release 1.3: the metal-only change of release 1.2's routed database
include = ["signoff/csidma.limits.toml", "signoff/csidma.bumps.toml", "signoff/csidma.common.toml"]
design = "$build/eco_1_3/design.json"

[vars]
build = "build/flow"

[files]
synth = "$build/eco_1_3/synth/csidma.v"
def = "$build/eco_1_3/layout/final.def"
gds = "$build/eco_1_3/layout/final.gds"

[frozen]
start = "$build/eco_metal/layout/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change: the patch is made from spare cells that release 1.2 left free, and only their nets are routed again"
